eco-hold-1: hold buffers after the threshold swaps, on full-7's routed database
================================================================================

In full-7 (f393122) the ECO stage ended with hold at -8.16 ps in the flow's view, on ``scan_in[3]``
into the SI pin of ``replay_index[6]$_SDFFE_PP0P_``. Every cell on that path is RVT already, so the
swaps could not slow it, and sign-off read +0.9 ps only because the flow keeps 10 ps of extra input
hold margin. ``ECO=vt-hold`` ends the ECO stage with a hold step for the endpoints still under the
hold target. The default, ``ECO=vt``, leaves it out, and release 1.2 (run rel-3) was built without
it:

- flow/eco_hold.tcl times the swapped database on the stage's extracted wires and puts a chain of
  BUFx2_ASAP7_75t_R at each failing load pin, sized from the first cell's gain against the slack
  gap. The kit's HB delay cells fall under DONT_USE_CELLS. Only the new cells are legalized (all
  others LOCKED), the touched nets lose their wires, and incremental global routing gives them
  guides. With no endpoint under the target it logs one line and changes nothing.
- flow/eco_hold_route.py routes those nets in a cropped copy of the block: the cells around them,
  the supply grid, and every other net's wires there as obstructions. The routes must stay 5 um
  inside the crop, and each copied wire must equal the routed one shape for shape.
- flow/eco_hold_finish.tcl checks antennas, fills, runs the router's checker on the whole block over
  the nets' guides, writes 5_route.odb, and extracts and times it again.

The test ran the three scripts on a copy of full-7's 5_route.odb (after the swaps) with the
Makefile's ORFS call at 4 threads, in a scratch results folder.

Why a crop
----------

The first version ran ``detailed_route`` on the whole block after ``global_route -end_incremental``.
Only four nets had lost their wires, but the router's first pass visits every tile and held memory
in step with the full route's::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 0 violations.
        elapsed time = 00:03:47, memory = 19195.64 (MB).

The full route of full-7 peaked at 40.1 GB, so it was stopped there. In the crop the router held
3.1 GB and took 2 min 13 s::

    crop: 56.5 x 110.6 um at (-6.0, 89.8)
    crop: 4 nets, 16692 cells kept, 117530 removed, 620974 obstructions
    [INFO DRT-0199]   Number of violations = 12.      (pass 0)
    [INFO DRT-0199]   Number of violations = 0.       (pass 1)

Untouched nets are obstructions in the crop, so they need no access points, and the DRT-1231 stop
that a full-block ECO route can meet on such nets does not arise.

Results
-------

.. list-table::
   :header-rows: 1

   * - Flow's view, both corners
     - After the swaps
     - After the hold step
   * - Worst setup
     - +5.01 ps
     - +5.01 ps
   * - Worst hold
     - -8.16 ps
     - +3.13 ps
   * - ``replay_index[6]$_SDFFE_PP0P_/SI`` hold
     - -8.16 ps
     - +4.44 ps (one BUFx2)
   * - ``r_data[56]$_DFF_P_/SI`` hold
     - -1.59 ps
     - +30.97 ps (one BUFx2)

The chains were sized on the old parasitics, which read the first cell's gain as 11.26 and 6.58 ps.
The second net drives a 103 um wire (101 um before), and after extraction its buffer gained far more
than estimated, which costs nothing at an SI pin that has no setup check in the flow's view.

The router's checker over the nets' guides (36.5 by 90.6 um) found 88 markers, none on the new nets
or cells. The same check on full-7's database before the step gives the same 88 markers, line for
line, so they were there before. Antennas: 0 net and 0 pin violations. Time and memory
(``/usr/bin/time -v``):

.. list-table::
   :header-rows: 1

   * - Script
     - Wall time
     - Peak memory
   * - flow/eco_hold.tcl
     - 2 min 41 s
     - 4.6 GB
   * - flow/eco_hold_route.py
     - 2 min 39 s
     - 3.2 GB
   * - flow/eco_hold_finish.tcl
     - 4 min 19 s
     - 17.0 GB (the router's checker reads the whole block)

Checks on bad inputs
--------------------

- An M3 obstruction laid over one copied segment of ``net28169`` stopped flow/eco_hold_finish.tcl::

      check_drc over {3990 99750 40470 190380} (dbu): 95 markers, 7 on the hold step's nets and cells
      [ERROR FLW-0989] the hold step's wires or cells break 7 design rules (.../5_eco_hold_check_drc.rpt)

- With a hold target of -20 ps the step logged, and left 5_route.odb byte-identical::

      hold buffers: no endpoint under -20 ps after the swaps (hold -8.16 ps), database unchanged

- An M2 and V1 obstruction over the SI pin of ``replay_index[6]`` did not stop the crop's router,
  which reached the pin another way with 0 violations. That input was not bad enough to fail, and
  the router's violation count was not seen to fail.

Final stage
-----------

The final stage (``do-finish do-gds``, 6 min 19 s, 4.3 GB) ran on the result and wrote the GDS. Its
own report (6_finish.rpt, the flow's SDC) against full-7's:

.. list-table::
   :header-rows: 1

   * - 6_finish.rpt
     - full-7
     - With the hold step
   * - Worst hold, group ``clk``
     - -9.19 ps (``scan_in[3]`` to ``replay_index[6]``)
     - +1.58 ps (``writes_outstanding[2]`` to ``fin_valid[0]``)
   * - Worst setup
     - +5.01 ps
     - +5.01 ps

Not checked
-----------

``signoff run --only timing`` on the result was stopped twice, after 6 and 5 minutes, when the
machine's free memory fell under 8 GB beside other runs, so sign-off's hold, drc
and lvs figures are open. The copied wires were checked only by the router's own checker. The
step has not run inside ``make eco`` itself, since this scratch folder holds none of the earlier
stages. The scan chains were not traced again, though each chain only gained a buffer before an SI
pin. A repeat of the three scripts gave the same cells, crop and router result (its last script
was stopped by the same memory guard after writing 5_route.odb).
