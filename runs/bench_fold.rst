Bench runs moved into the design's bench (fold1, release-5, fold2-eco)
=======================================================================

The release runs of release 1.1 (release-4 and release-4-eco) failed only the
mutants check. At a release the sign-off command counts only the runs in
design.json, and those nine runs caught 23 of the 30 mutants, against a bar
of 26::

    FAIL  mutants      1 of 2 items passed, 908 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (3 others proved equivalent)

Mutants 0, 1 and 28 were caught only by the two bench entries beside the
design's bench: three more runs of the same testbench (``test=edge_paths``,
``test=controls`` and ``test=fading abort=load``) and a directed testbench
that read every register against the register map after power-up and after
a core reset and checked the timing-load bus at 0 before its first load, with
chip words at the bench rate during the loader's catch-up.

The three runs joined design.json, which now has twelve runs. The directed
checks went into runs that were already there: the register map after
power-up in every run, the register map and the clear bus after a core reset
at the end of every run but the workload and ``test=controls``, and the bus
check before the first load in every run. The fading run sends its words
after ``E`` at the bench rate. Both configurations then lost their bench
entries, and the directed testbench was removed. The verification plan
(Runs, Runs and checks moved into the bench) lists each move. The crc_fail
case was also cut to a 12-octet message, which fails its check three frames
sooner.

fold1 ran ``signoff run signoff/regen_sync.toml --only design,bench,coverage,mutants
-j 4`` on the twelve runs, before the crc_fail case was cut::

    PASS  coverage     8 of 8 items passed, 134 s
    PASS  bench        17 of 17 items passed, 137 s
            note: the runs took 54 s in all; over 40 s makes gatesim and mutants slow
    PASS  mutants      2 of 2 items passed, 680 s
            note: survivor 18 (all): rtl/sram_sp.sv:114: u_vit_trace.u_sv0.read_q stuck at 1 ...
            note: survivor 21 (all): rtl/clk_gate.sv:9: ...u_hold_gate.enable stuck at 1 ...
            note: survivor 23 (all): rtl/srch_window.sv:412: bit 6 of the value after 'hyp_base <= ...
            note: survivor 27 (all): rtl/vit_acs.sv:621: u_vit_acs.cand_metric[0] stuck at 1 ...
            note: survivor 100 (control): rtl/cdc_fifo.sv:122: '!empty' inverted ...

The mutants check then caught 26 of 30 and 19 of 20 in control logic by the
design's bench alone. Mutant 0 failed ``test=fading abort=load catchup=bench``
(the bus read 1 before the first load), mutant 1 failed the same run (no load
before the ABORT in LOAD), and mutant 28 failed ``test=edge_paths`` (ENERGY1
read 0x00367C24 after the core reset). The survivors and their reasons are in
the verification plan (Mutants, Release 1.1). With the cut crc_fail case,
mutants 4, 12, 15, 19, 29, 91, 95, 98, 104, 107 and 110 were run by hand on
crc_fail from fold1's commands, and each failed the run on CRC_ERRORS.

release-5 ran ``signoff run signoff/regen_sync.toml --release -j 4`` on
release 1.1's RTL and on signoff-7's synthesized netlist, DEF and GDS, copied
into the build folder and compared by checksum with release-4's inputs:

::

    FAIL  lock         1 of 2 items passed, 0 s
            fail files: 1 of 3 locked files are missing or changed: signoff/regen_sync_meco.limits.toml
    PASS  bench        17 of 17 items passed, 681 s
            note: the runs took 47 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     8 of 8 items passed, 965 s
    PASS  gatesim      24 of 24 items passed, 1309 s
    PASS  mutants      2 of 2 items passed, 1702 s
    SIGNOFF FAIL regen_sync (not signed off): 29 passed; failed: lock; not applicable: frozen, rebuilt, levels, faults

The mutants check passed at 26 of 30 (86.7%) and 19 of 20 in control logic,
with the same five survivors as fold1. Every other check passed as in
release-4, with the workload power at 12.515 mW against 12.517 mW, since the
workload now also reads the register map after power-up. The lock check
failed on one locked limits file, signoff/regen_sync_meco.limits.toml, which
this revision of the project does not hold. The twelve runs also passed in
the four-state simulator.

.. list-table::
   :header-rows: 1

   * - figure
     - release-4
     - release-5
   * - runs of the design's bench
     - 9
     - 12
   * - mutants caught by the design's bench
     - 23 of 30
     - 26 of 30
   * - control mutants caught by the design's bench
     - 19 of 20
     - 19 of 20
   * - lines and branches covered by the design's bench
     - 98.03% and 96.02%
     - 98.98% and 97.64%
   * - sign-off bench figure (all runs)
     - 45 s
     - 47 s

The bench stays over the 40 s that the sign-off command asks for. In
processor time, the least of three tries of each run at a load average of
about 27, the twelve runs take 44.5 s, where the nine runs took 38.5 s and
the three runs beside them 8.5 s. The cut crc_fail case gives back 2.9 s of
the 8.5 s. The five whole acquisitions take 37.7 s, and each of the other
four needs a whole message of at least seven frames for what it checks
(verification plan, Runs and checks moved into the bench).

The ECO configuration shares the bench and the draw. Its mutants check
(fold2-eco, ``signoff run signoff/regen_sync_eco.toml --only
design,bench,coverage,mutants -j 4``) gave the same verdicts, 26 of 30 and 19
of 20 with the same five survivors, and a bench figure of 43 s. Its release
run, which needs the ECO layout, was not repeated.
