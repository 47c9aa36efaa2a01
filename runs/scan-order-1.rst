scan-order-1: scan chains ordered by leaf clock net after the clock tree, on rel-3's tree
=========================================================================================

The chains are stitched after global placement (flow/scan_stitch.tcl), when no clock tree exists.
Each clock's flops are cut into horizontal bands, and a chain runs east along its band and back
west, so the neighbours on a chain lie close together but mostly hang on different leaf nets of
the tree built later. Every such hop sees the skew between its two leaves as a hold requirement at
the SI pin. On rel-3's tree 11,293 of the 17,590 flop-to-flop hops join two leaf nets, and the
clock tree stage's repair in rel-3 inserted 8,574 hold buffers.

flow/scan_order.tcl defines ``order_scan_chains``, to be called from flow/cts_post.tcl once the tree
is final and before the repair. It traces the present chains through buffers and groups each
clock's flops by the net on their CLK pin. The leaf nets of a clock are taken in order of the
height of their centre and cut into that clock's chains at their present lengths, lowest chain
first, so the chain count, the clock of every chain and every length stay as they are. Inside a
chain the leaves are visited from the scan input's driver to the scan output's own buffer (or gate)
by nearest neighbour and 2-opt on their centres, and the flops of each leaf in the same way. The
chain end rule and the clock of each flop come from the procs of flow/scan_stitch.tcl, which the
file reads without running the stitch. Each flop's scan output keeps its tap, the net from which
its old successor took SI, so no buffer is added or removed. The proc then traces the chains again
and stops on a length, clock, membership or chain end that differs from the stitch's rules.

What was run
------------

Every session used the Makefile's ORFS call (``run`` with ``RUN_SCRIPT``) with ``NUM_CORES=4``,
and wrote to a scratch folder. The tree database was built from a copy of rel-3's 3_place.odb and
3_place.sdc: flow/cts_pre.tcl, ``repair_clock_inverters``, ``clock_tree_synthesis`` with the
``CTS_ARGS`` of flow/route.mk and detailed placement as ORFS's cts.tcl runs them, then
flow/cts_post.tcl of commit b198a51 up to its repair (clock splits, leaf buffer sizes, delay
chain trims, port taps), which is where the proc will be called. The tree builder's sink and
cluster counts, the post-tree steps' messages and the skew figures (``399.35 setup skew`` and
``275.30 hold skew`` on ``clk``) are the same as in rel-3's stage log. The database and its written SDC were saved, and two
further sessions read them, one with ``order_scan_chains`` and one without. Both ran
``estimate_parasitics -placement``, counted the endpoints under 10 ps of hold slack at the fast
corner, and ran ``repair_timing -hold -setup_margin 0 -hold_margin 10 -skip_buffer_removal``.
The session without the proc ran twice and gave the same counts.

The proc logged::

    [INFO FLW-0942] clk: 17300 flops on 1093 leaf nets in 15 chains
    [INFO FLW-0942] hclk: 306 flops on 16 leaf nets in 1 chains
    [INFO FLW-0944] scan hops across leaf nets: 11293 before, 1105 after
    [INFO FLW-0945] scan wire estimate: 61791 um before, 55406 um after

No chain ended on a flop fed from another clock, so the chain end rule moved nothing.

Results
-------

Hold figures are at FF, setup at SS, both on wires estimated from placement, before and after the
hold-only repair:

.. list-table::
   :header-rows: 1

   * - rel-3's tree
     - Stitched order
     - Ordered by leaf net
   * - Hops across leaf nets (of 17,590)
     - 11,293
     - 1,105
   * - Scan wire estimate
     - 61,791 um
     - 55,406 um
   * - Hops longer than 20 um
     - 390
     - 161
   * - Hold endpoints under 10 ps (SI pins)
     - 6,450 (5,290)
     - 1,641 (502)
   * - Hold endpoints under 0 ps (SI pins)
     - 3,399 (2,702)
     - 917 (233)
   * - Worst hold
     - -98.69 ps
     - -105.64 ps
   * - Hold buffers inserted by the repair
     - 6,388
     - 1,865
   * - Repair time
     - 136 s
     - 34 s
   * - Worst hold after the repair
     - +10.01 ps
     - -6.11 ps (one SI pin)
   * - Worst setup, setup TNS before the repair
     - -225.10 ps, -202,958 ps
     - -227.64 ps, -202,209 ps

The ordered database took 70.8% fewer hold buffers. The repair ran three passes there, and its
closing line (``Inserted 12 hold buffers``) counts only the last, so the table gives the number of
cells that it added. Both counts are below rel-3's 8,574, because rel-3's stage repaired setup
first on the same tree and hold after it.

The repair left ``fin_index[34]$_DFFE_PP_/SI`` at -6.11 ps with ``Unable to repair all hold checks
within margin``. The hop into that pin comes straight from the output of
``u_writeback.in_index[33]``, on another leaf. The first version of the proc (below) had the same
hop and order, and its repair closed every endpoint at +10.01 ps in one pass. Why the repair
stopped there was not found.

The first version connected each SI pin to its predecessor's own output. It took 1,897 hold
buffers, but setup TNS before the repair fell to -219,894 ps and the worst setup to -229.76 ps.
``capture_index[0]`` is an example. Its output drives four loads, and the SI pin that placement
repair had put behind one of its buffers moved onto the output itself, 40 um away, which made eight
``capture_char`` paths 36.5 ps slower. The taps keep the scan loads where placement repair put
them. Splitting a leaf whose flops lie in clumps more than 10 or 15 um apart shortened the long
hops (53 and 65 over 20 um) but left setup TNS at -241,287 and -219,302 ps and took 2,094 and 1,990
hold buffers, so it was left out.

The proc took 3.9 s in the measuring session.

Checks
------

``scripts/scan_shift.py`` shifted every chain of the reordered netlist (``write_verilog`` after the
proc, with the proc's chain report 4_scan_chains.txt) and of the same netlist after the hold-only
repair::

    PASS chain 0 (clk): scan_in[0] returns inverted after 1153 cycles
    ...
    PASS chain 15 (hclk): scan_in[15] returns true after 306 cycles
    17 passed, 0 failed

``scripts/check_floorplan.py`` on the reordered database passed all of its scan checks (chain
setting, chains 0 to 15, every flop on a chain, chain lengths 306 to 1154, ``chains on clk`` 1153
to 1154 and ``chains on hclk``), as on the database without the proc. Both fail ``supplies`` on
``delaybuf_small_1`` and ``delaybuf_small_3``, which the delay chain trim adds after the last
``global_connect`` of flow/cts_post.tcl, so that failure does not come from the order.

On bad inputs the proc stopped:

- One flop moved from chain 1 into chain 0 of the reordered database, then the proc's check of the
  traced chains::

      [ERROR FLW-0996] chain 0 has 1154 flops instead of 1153

- An SI pin left open in chain 0, then ``order_scan_chains``, which stopped before changing
  anything::

      [ERROR FLW-0992] chain 0: 0 scan loads after 6 flops

- ``cmd_count[0]$_SDFFE_PP0P_``, which is fed from another clock, moved from the middle to the end
  of chain 3, then the same check::

      [ERROR FLW-0998] chain 3 ends on cmd_count\[0\]$_SDFFE_PP0P_, which is fed from another clock

The check for a flop of another clock on a chain (FLW-0997) was not seen failing.

Not run
-------

No stage of the flow has run with the proc, whose call from flow/cts_post.tcl was not tested. The
flow's own repair of setup and hold (``repair_timing_helper``) was started on the database without
the proc and stopped after 25 minutes at iteration 1,030 of its setup pass, so the effect of the
order on setup after repair is not known. Nothing was routed or extracted, sign-off did not run,
and the shift mode was not timed. The proc ran only on rel-3's tree, not on a tree built by
structure. The wire estimate runs from flop to flop and leaves out the way through a tap's
buffers. The Makefile's ``scan-shift`` target still reads 3_scan_chains.txt, whose first and last
flops the proc changes, and the stage's inputs in the Makefile do not yet list flow/scan_order.tcl
or flow/scan_stitch.tcl.
