regen-sync release 1.0
======================

Release 1.0 hands regen-sync to chip integration in two revisions built from
the same RTL. ``regen_sync`` goes to the engineering shuttle and
``regen_sync_eco`` to production. The ECO revision holds 60 ps of hold
uncertainty at the fast corner and 0.9 ns of transition on every net, which
it reaches by a scripted repair of the base revision's routed database. The
RTL has not changed since it was frozen at commit 7841a9f.

The release stands on commit 0224e00. A whole ``make signoff`` run on a clean
checkout of it (signoff-4) rebuilt both revisions and passed both, with every
own check passing, and the release runs on the same build gave::

    SIGNOFF PASS regen_sync: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS regen_sync_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

The README gives every target against its figure for both revisions, and the
run record "Whole sign-off of both revisions (signoff-4)" gives the checks,
the worst paths and what limits them.

Changes since RTL freeze
------------------------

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
