regen-sync release 1.0.1
========================

Release 1.0.1 hands over both revisions again, from the same frozen RTL as
release 1.0. ``regen_sync`` goes to the engineering shuttle and
``regen_sync_eco`` to production. The changes are in the constraints, the ECO
script, the hand-off views and the checks around them, so both layouts were
rebuilt.

The release stands on commit 6734794. A whole ``make signoff`` run on a clean
checkout of it (signoff-5) rebuilt both revisions and passed both, with every
own check passing, and the release runs on the same build gave::

    SIGNOFF PASS regen_sync: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS regen_sync_eco: 31 passed; not applicable: rebuilt, levels, faults

Sign-off's DRC with the kit's extra rules passed on both layouts
(drc-full-2 and drc-full-2-eco), and on the layouts of release 1.0 before
them. The README gives every target against its figure for both revisions,
and the run record "Whole sign-off of release 1.0.1 (signoff-5)" gives the
checks and the worst paths.

Changes in 1.0.1
----------------

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - scan_en is timed in the shift mode as a tester input, with the shift
       port budget against each of the three clocks, and the functional
       inputs are timed at the shift clocks as well. The flow bounds scan_en
       between domains like the other crossings.
     - Both sign-off modes held scan_en, so its tree to the 5,491 scan flops
       and 47 clock gates was never judged and the models had no arc on it.
   * - Each output's ``-min`` delay is given ahead of its ``-max``.
     - The clock tree stage's second reading of the constraints warned that
       the outputs' delays might flatter slacks. The kept constraints were
       the same as after one reading, so no path had been flattered.
   * - The ECO's transition repair holds every net that meets the aimed
       transition.
     - It had sized drivers down on nets at the fanout limit, two of them on
       the worst setup path, and cost 83 ps of setup. The ECO now keeps the
       base's setup slack.
   * - ``make views`` takes each corner's parasitics from sign-off's
       extraction of the same DEF, and ``make model-check`` compares every
       timing model with flat timing.
     - The views of release 1.0 carried the layout session's own extraction.
   * - ``make drc-full`` runs sign-off's DRC with the kit's extra rules, and
       the own checks gained the scan_en tree.
     - The extra rules had not run on the final outline.

Release 1.0
-----------

Release 1.0 stood on commit 0224e00. The whole run signoff-4 on a clean
checkout of it passed both revisions, and its release runs gave::

    SIGNOFF PASS regen_sync: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS regen_sync_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

Changes since RTL freeze
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - Each SRAM is clocked one level ahead of its leaf buffer.
     - The tree builder balanced the macros with the flops, which left eight
       SRAMs clocked up to 45 ps after the flops that capture their read data.
   * - The outline is derived from the routed growth and the die is held at
       1.4:1. The die went from 1,888.32 x 1,357.02 um to 1,869.60 x 1,335.60 um.
     - A 15% growth allowance left the block at 54.65% utilization against
       56%, and the outline goal of 2,500,000 um² of die joined the limits at
       freeze.
   * - Hold is repaired to 40 ps at global route and again on the routed
       extraction where an endpoint reads under 35 ps, in place of a 0.1 ns
       margin at global route.
     - The measured gaps between the estimates and sign-off are concentrated
       on a few SRAM data inputs, and a flat margin spent hold buffers on
       every endpoint.
   * - A clock port that drives more than one load gets a root buffer at its
       pin after the tree is built.
     - A trial core left the clk_reg port driving ten branches, over the
       kit's fanout limit of eight.
   * - The bus pins on the east edge are placed in bit order.
     - They were placed in the text order of their names.
   * - The ECO revision is a script on the base revision's routed database.
     - The production revision's targets came after freeze.
   * - Own checks of the routed block were added for scan shift, four-state
       reset, utilization and aspect, free channel rows, hold buffers, clock
       skew and insertion, clock slew and TopMetal2.
     - The sign-off command does not measure these targets.
   * - The bench checks the search pass time to the clk_core edge against the
       model, changes the register port's address and data after their
       capture edge, and sends the CRC-failure case's sync channel at 88
       degrees from a weak pilot. The interface states the pass time and the
       capture edge.
     - Three mutants survived the earlier bench, which left the pass time
       and the held write data unchecked and checked the combiner only through
       the decoded message. The bench now catches 27 of 30 mutants.
   * - Hand-off views, integration notes and layout pictures were added.
     - Chip integration needs them.
