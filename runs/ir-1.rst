ir-1: power grid trial on full-1's layout
=========================================

Full-1 (commit 252e6c7) missed the static drop limit of 2.4% at sign-off: 4.35% on VDD and 3.80%
on VSS. This trial kept full-1's routed database and its instance powers, replaced only the power
grid, and solved the drop as sign-off does, with the bump sources written again by
scripts/bumps.py on each new grid. The solver script was sign-off's own from full-1's run, with
the database and source lists changed; the runs were made outside the Makefile and are not a
sign-off figure.

Cause
-----

Sign-off's VDD solution of full-1, worst nodes and currents (its own report lines)::

    u_sequencer.stack.u_macro M1 135.2860 7.5840       4.35 %
    FILLER_317_3637           M1 198.5580 87.7500      2.75 %
    Maximum current    : 8.85e-03 A   (on the M9 strap under a bump)

Away from the stack, the drop rises from the bumps outwards over the whole die (1.2 to 2.3% in
30 um bins between the bump rows): most of it is spreading from each bump over the M8 and M9
mesh, whose 1.6 um straps stood at a 25 um pitch (about 6 ohm a square for each layer at
0.4 ohm a square of metal). The stack is 6 um wide, so the core grid's 5.4 um M5 pitch crossed its
M4 supply pins with one strap of each net.

Trials
------

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD drop
     - VSS drop
   * - full-1's grid, rebuilt by the same script (check of the method)
     - 4.35%
     - 3.80%
   * - M8 and M9 straps at an 8 um pitch
     - 2.84% (at the stack)
     - 2.61% (at the stack)
   * - as above, and M5 straps at 1.08 um over every memory
     - 1.80%
     - 1.79%
   * - M8 and M9 at 8 um, and M5 straps at 1.08 um over the stack alone
     - 1.82%
     - 1.80%

The last grid is now flow/pdn.tcl: the banks keep the core grid's M5 straps, so routing over
them keeps its M5 tracks. The bump sources (signoff/bumps.toml) were generated again from the
first floorplan with it. The figure that counts is the next whole sign-off run's.
