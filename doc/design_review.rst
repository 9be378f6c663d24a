Design review
=============

The plan was reviewed against the requirements before design work started, by
working concrete cases through it. A second reading of the plan added cases S1
to S4, and the plan of release 1.2 (spare cells, the revision field and a
metal-only change at a third level) added cases P1 to P5, and the plan of
release 1.3 (the 132 MHz grade) added the four cases of the last table. Each
row gives the failing case, its severity, the fix that the specification now
carries, and the run that covers it. Bench runs are named by
their ``+test`` argument (see the verification plan).

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The loader picked a load instant 256 chips after it started. At the
       air rate that put the new state about 27,770 core cycles after the last
       sample, against 4,096, and with tl_ready held low the bus could offer
       the state of a chip already gone.
     - serious
     - The loader jumps to the chip at which it starts and then steps state,
       system time and chip phase once per chip until the transfer.
     - every acquisition run prints load_latency_cycles; ``test=ready_hold``
       holds tl_ready low for over one PN roll
   * - R2
     - CRC-30 was fed in release order. A traceback releases bits last first,
       so every message failed its check.
     - serious
     - Released bits go by index into three frame registers, and the CRC runs
       forward over each complete frame.
     - ``test=ready_hold`` (CRC field across two frames),
       ``test=late_strongest`` (CRC field ends on a frame's last bit) and
       ``test=crc_fail``
   * - R3
     - A reset of one domain cleared crossing flops of a running domain
       asynchronously, tearing register writes and dropping reg_ack between
       clk_reg edges.
     - serious
     - Only a domain's own reset acts asynchronously on it. The other side
       sees it through a synchronizer and clears its crossing state
       synchronously. Minimum reset lengths include that latency.
     - ``test=resets``
   * - R4
     - 32-bit energy sums wrapped for a clean pilot at half scale, so the
       true peak read as 0.
     - serious
     - Coherent sums are scaled to 14 bits before squaring, and dwell sums
       saturate at 2^32 − 1.
     - ``test=full_scale``, and the model's search check
   * - R5
     - Two single-cycle 42 x 42 multipliers needed about 9,300 cells, which
       would have forced LANES below 12.
     - serious
     - One general multiplier and a separate squarer (an XOR network) work
       side by side, right to left.
     - the first synthesis's cell count by unit (run records), and the
       model's jump checks
   * - R6
     - Timing followed the strongest path, so with an earlier weaker path the
       load was 5 chips late.
     - minor
     - Timing follows the earliest valid kept path.
     - ``test=late_strong``
   * - R7
     - A flop on tl_ready showed ready one cycle late, so a word could be
       taken twice or lost.
     - minor
     - tl_ready feeds the transfer logic directly. A transfer is valid and
       ready high at one edge.
     - the bench's bus monitor in every run, with ready held, pulsed and
       random
   * - R8
     - Group changes of up to 10 cycles made a pass 16,432 to 16,544 cycles
       at 16 lanes.
     - minor
     - The idle banks fill a shadow window for the next group, and the
       windows swap at the boundary.
     - ``test=workload`` prints pass_cycles and pass_groups (goal at most
       1,030 cycles a group)
   * - R9
     - At lane counts that don't divide 256 the last group overwrote energy
       words 0 to 7, and odd L gave a fractional window.
     - minor
     - Lanes beyond hypothesis 255 are masked, and LANES is even.
     - the model's search at every even L from 12 to 20, and the RTL at
       LANES = 12 and 20 outside the sign-off bench
   * - R10
     - The first dwell added the energy memory's old contents into every
       later dwell.
     - minor
     - The first dwell of a search writes without reading.
     - ``test=two_searches``, and gate-level runs from random start states
   * - R11
     - Logic under u_pm1 reached its pins only around the 784 um macro.
     - minor
     - The Viterbi datapath stays in channel D, 80 um wide.
     - the floorplan check and the placement picture
   * - R12
     - The latency budget gave the sample crossing less than one clk_smp
       period.
     - minor
     - The row is 20 cycles, and the total 2,900.
     - load_latency_cycles, as R1
   * - S1
     - With one real path, peak_sort still keeps four hypotheses. Timing
       followed the earliest, usually a noise peak, and loaded a state up to
       64 chips off.
     - serious
     - A kept path is valid only if its energy reaches THRESH/256 of the
       strongest. Fingers and timing use valid paths alone.
     - ``test=one_path``
   * - S2
     - No port showed when the block's chip count stepped, so a modem could
       stay one chip behind the loaded values.
     - serious
     - sts_chip pulses at each edge where the bus values step, also after the
       transfer, with its relation to the samples specified.
     - every acquisition run counts chips with sts_chip
   * - S3
     - A core reset cleared read data that clk_reg was still capturing, and a
       register-port reset could clear a held address under a core write.
     - serious
     - The held address, write flag, write data and read data have no reset
       and load only with a new request or answer.
     - ``test=resets``
   * - S4
     - Back-to-back dwells could reuse most of the same chips, so noise was
       added twice.
     - minor
     - Each later dwell starts 1,024 chips after the previous dwell's first
       chip, once all its samples are written.
     - energies against the model in ``test=workload`` and ``test=full_scale``
   * - P1
     - Spares of 0.5% to 1% of the logic area (3,300 to 6,600 um²) do not
       fit: at the die ceiling, 56.5% leaves about 3,000 um² over release
       1.1's 661,318 um² of routed cells, and area recovery already runs to
       0.4 ns of setup slack.
     - serious
     - The islands' area (3,310 um², ties and flops included) is set from the
       measured room, and synthesis at its highest effort gives back the
       rest; 23 islands on a staggered lattice reach every logic cell within
       300 um.
     - own outline and spare checks at all three levels; the spare record's
       eleven trials
   * - P2
     - Folding the extra runs into the design's own bench gives 36.4 s plus
       8.5 s for ``fading`` with ABORT in LOAD, over the 40 s that gate-level
       runs and mutants repeat.
     - serious
     - Runs are planned by measured seconds, and whole acquisitions are
       shortened where a check does not need the message's length
       (``test=crc_fail`` sends a 12-octet message).
     - the sign-off bench figure in the release record
   * - P3
     - A metal-only route of up to 300 um into a spare input can break an
       antenna rule, and the ECO step's remedy inserts diodes and refills,
       which fails cells_added = 0 and base_layers.
     - serious
     - Every island carries two antenna diodes. The metal-only stage mends an
       antenna only by wiring a spare diode, leaves fill in place, and fails
       if any instance, master, place or orientation differs.
     - sign-off's antenna and frozen checks at ``regen_sync_meco``; the
       stage's own comparison, seen to fail on release 1.1's base against its
       ECO
   * - P4
     - A spare flop kept out of the chains and used for STATUS[6] leaves one
       functional register outside full scan; left as a scan cell off the
       chains, the own scan check fails every level.
     - serious
     - Spare flops are scan cells on the clk_core tree, stitched into the
       clk_core chains with D and reset tied; the change rewires D and reset
       alone.
     - own scan check at all three levels, which lists the spare flops
   * - P5
     - Revision 2 written into rtl/ and tb/ behind a define would put the
       metal-fixed function into the shuttle's and production's sources.
     - serious
     - rtl/ and tb/ stay at revision 1 with the revision field; revision 2 is
       a patch in eco/ that make applies to a copy, which the meco's design
       file names.
     - the rtl check at ``regen_sync_meco`` against the patched copy;
       ``make equivalence-release`` of the base against release 1.1's RTL

Release 1.3: the 132 MHz grade
------------------------------

The plan of the grade (clk_core at 7.575 ns at the three levels, every other
target of release 1.2 held, the outline included, the bench unchanged) was read
against the requirements, the limits and release 1.2's records. Its four cases
are numbered S1 to S4 within this release.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Release 1.2's release runs caught exactly 26 of 30 mutants, and the
       bench takes no new test. A speed change in the Viterbi, loader,
       energy, sorter or lanes redraws mutants there, as release 1.1's clock
       gates did (23 of 30 then).
     - serious
     - Every RTL change keeps 26 of 30 or better by the design's own bench in
       CI's mutants check before it lands; a new survivor gets a case in
       tests/cases run by an existing test, or a row in tb/pending.
     - CI's mutants check (27 of 30 with the grade's two RTL changes); the
       release runs of the three levels on signoff-12's build (27 of 30 at
       each, release-8)
   * - S2
     - The add-compare-select loop read -0.33 ns on release 1.2's layout at
       7.575 ns, skew has little to give, and a register stage on the four old
       metrics costs about 3,050 um² of scan flops against about 2,900 um² of
       room under 56.5%.
     - serious
     - The loop is restructured, not staged: the two candidate sums are
       formed beside the compare and chosen by and-or, so that no adder follows
       the decision. Each change's area is measured at synthesis and
       placement before layout; the clock tree's margin is recorded and not
       bought with area.
     - the add-compare-select class at placement and routed (``make
       class-paths``); the own outline check; the clock tree record
   * - S3
     - Changes that add cycles break fixed references: the release proof, the
       bench's exact cycle checks against the case files, and the model's own
       test.
     - serious
     - The grade's RTL changes keep every cycle and are proved equal to
       release 1.2's RTL by ``make equivalence-release``, re-pointed from
       release 1.1; no change adds a cycle, so the model, its test and the
       cases stand.
     - CI's equivalence proofs; the model's test; the bench's cycle figures
       (pass 1,026 cycles a group, load latency 2,407)
   * - S4
     - Ten one-period bounds (six functional, four shift), the integration
       notes' reset bound, and the own four-state reset check and lane bench
       kept 8.333 ns.
     - serious
     - The core period is defined once in the functional constraints, and
       every one-period bound uses it (the shift constraints read it from
       there); the own checks take the period from the design file; the
       integration notes give the new bounds.
     - ``make sdc-reread``; the views' resolved constraints; the own checks'
       logs; the early run's bounds (7.575 ns at both modes)

Release 1.4: area recovery
--------------------------

The plan of the cost-down (the same function, grade and targets in a die of at
most 2,450,000 um², at the three levels, with the bench locked) was read
against the requirements, the limits and release 1.3's records. Its five cases
are numbered A1 to A5 within this release.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - A1
     - The cell-area window was worked out on the core, but the outline script
       builds whole rows of 3.78 um and the outline check divides by the hull
       of rows and macros, one row shorter (signoff-12: 1,361,024 um² over
       1,849.44 x 1,311.66 um is 56.11%). An aim of 616,000 um² for a
       2,425,000 um² die reads 56.44% on the hull, within the tree builder's
       3,000 um² of 56.5%.
     - serious
     - The window is taken on the hull of the largest die under the goal
       (344 rows, cells between about 609,000 and 633,000 um²), and the
       outline script now gives the core one row over what 56% asks, so
       that 56% holds on the hull.
     - the own outline check at the three levels; the area budget in the
       physical plan (section Release 1.4 area budget)
   * - A2
     - The flow's die ceiling stayed at 2,500,000 um², so the outline script
       would round up to a die over the new goal for most of the window.
     - serious
     - The ceiling follows the limits' die_area_um2 (2,450,000 um²), and the
       script takes rows off until the die fits.
     - sign-off's goals check on die_area_um2 at the three levels
   * - A3
     - ``make equivalence-release`` against release 1.3's RTL, which CI runs,
       fails from the first change that removes or re-codes state, and every
       later landing with it.
     - serious
     - A change that keeps every register is proved against its parent; the
       release proof names the last commit that changed state, and the
       physical plan keeps the chain of commits with each link's evidence.
     - CI's equivalence proofs; the chain in the physical plan
   * - A4
     - The limit case named for a state change (48 MHz samples with valid in
       every cycle during back-to-back searches) fails on release 1.3's RTL
       whatever the change: the 895 words of room in the 2,048-chip buffer are
       gone after 4,923 cycles of a 22,576-cycle pass. The bench runs that rate
       only while no search runs.
     - serious
     - Each storage is sized from its own worst case: the sample FIFO at
       48 MHz with valid in every cycle, which its reader never stalls, and
       searches at the air rate.
     - the sample path bench's assertion that the FIFO never refuses a word
       (at most 2 words held at 48 MHz); the loader changes no storage size
   * - A5
     - The bench has twelve runs, the most that sign-off takes, and 56 to 81 s
       against the 40 s guidance, so a new run for a limit case or a surviving
       mutant fails CI's design check.
     - serious
     - Limit cases go into unit benches or the cases of existing runs; no run
       is added.
     - CI's design and bench checks; the release runs

Release 1.5: the eight-macro derivative
---------------------------------------

The plan of regen_sync_m8 (the production function on two 1024x32 sample
buffer banks and one 1024x32 survivor memory, at the 132 MHz grade, in a die of
at most 2,330,000 um²) was read against the requirements, the limits, the
SRAM views and release 1.4's RTL, scripts and records. Its six cases are
numbered D1 to D6 within this release; the last column names what answers
each in this release.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - A define in ``rtl/`` would change the frozen sources of the three
       released levels: ``sram_sp`` has no 1024x32 branch, ``smp_buffer``
       has four banks on rx_chip[1:0], ``vit_trace`` picks u_sv0 or u_sv1
       by a step bit, and the flow's macro, outline and pin scripts find
       u_sb2, u_sb3 and u_sv1 by their 512x32 master. Every released level
       would be built again from changed sources.
     - serious
     - ``rtl/``, ``tb/`` and the released flow and constraint files stay as
       they are. The derivative's RTL is one patch on revision 2's copy, and
       its outline, macro, pin and clock settings are files of its own under
       ``flow/m8``, named by its design file and configuration; the released
       stage rules run on them in a make of their own.
     - the released levels' content stamps, equal to release 1.4's (synthesis
       and floorplan stamps compared), and signoff-15's released DEFs, the
       same as signoff-14's byte for byte; ``make equivalence-release``; the
       derivative's rtl check and placed-netlist proof (``make
       m8-equivalence``)
   * - D2
     - The cell estimate kept the capture flops, gates and read muxes of the
       removed macros (about 7,000 um²); at 599,000 um², 335 rows read 55.5%.
     - minor
     - Planned 334 rows. The first builds read 55.5 to 55.6% at 334 rows on
       594,000 um² of routed cells, at the floor, so the derivative's
       settings aim at 56.25% and the core takes 333 rows (56.2% routed).
     - the own outline check; sign-off's goals check on die_area_um2
   * - D3
     - The west column is 1,065.5 um with its channels and gaps, not about
       1,000, in a core of about 1,263 um.
     - minor
     - Order and gaps set from the data flow: the sample buffer hangs from
       the north edge with the sample pins in the mouth of channel A, the
       energy pair stands on the south edge, and the 208 um between them
       hold logic rows (physical plan, Derivative regen_sync_m8).
     - the CI floorplan check's derivative plan; the placed picture
   * - D4
     - The survivor memory's writes and the traceback's reads never meet,
       because the decoder's next step waits while the traceback is busy, so
       a one-cycle wait would be dead logic.
     - minor
     - No arbitration; the assertion write_apart_from_read in the patch.
     - the assertion in every bench run of the derivative, seen to fire on a
       copy whose traceback starts during the last step's writes; the
       trace-stall unit bench, which makes steps wait on the traceback
   * - D5
     - A two-cycle read can't serve the 1024x32 macros (the buffer writes in
       the free cycle, the macro relaunches A_DOUT at every edge, the
       traceback reads every cycle), and 0.8 ns of advance is at the edge.
     - minor
     - Advance at least 0.85 ns, planned 0.9 to 1.0 ns, from an early
       branch of an even number of inverters off the clock root.
     - the own clock check's advance of each macro against its planned
       amount (0.977, 0.994 and 0.985 ns in signoff-15); the SRAM read classes
       of u_sb0, u_sb1 and u_sv0 at the derivative's routed layout (+0.163 to
       +0.180 ns; sign-off record of release 1.5)
   * - D6
     - The plan's release 1.0 sections still give 8.333 ns, an eight-word
       FIFO, 16 lanes and a 42 x 42 multiplier.
     - minor
     - The released documents supersede those figures; the derivative takes
       its figures from them.
     - none needed
