full-3: channel fix, trimmed tree, jemalloc router
=================================================

Full-3 built the frozen RTL (927e77b) with flow commit 67b84b3 and ran `make signoff
SIGNOFF_ARGS=--record`. Synthesis and the floorplan were reused from a build folder whose inputs
had the same content (the stage hashes matched); placement and every later stage ran anew. The
ECO stage was off.

Changes against full-2
----------------------

* The channel blockages reach the banks' halo edge (flow/macros.tcl).
* Before the tree, the 52 RTL clock gates that drive a branch are ICGx4 instead of ICGx1
  (flow/cts_pre.tcl).
* After the tree, leaf pins more than 45 um from their driver, where the farthest lies beyond
  60 um, move to a buffer of their own; each delay-buffer chain loses as many buffers as its sinks
  lie after the clock's mean in whole buffer delays (flow/delay_trim.tcl, 5 removed); port
  registers move to a nearer clock net if more than 42 ps from the mean (none moved).
* Repair after global routing keeps a setup margin of 30 ps, and repair_design a slew margin of 20%.
* Detailed routing preloads jemalloc (run route-mem-1).

Results
-------

The sign-off verdict line::

    SIGNOFF FAIL strsort (not signed off): 22 passed; failed: grid, ir, lvs, electrical; open: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

grid, ir, lvs and electrical failed only on their pending rows ("nothing fails under the pending
row: remove the row"): their items pass, and the rows are removed.

.. list-table::
   :header-rows: 1

   * - Figure
     - full-2
     - full-3
   * - Setup at SS, sign-off
     - -51.3 ps
     - -50.5 ps (bank_a0's inputs; equal_final -18.6 ps)
   * - Setup after global routing and repair
     - -3.1 ps
     - -13.4 ps, one endpoint (equal_final)
   * - Hold at FF, sign-off
     - -9.5 ps, 34 endpoints
     - -1.0 ps (fin_pointer[58], [68])
   * - Slew at SS
     - 17 pins over 320 ps
     - none (electrical passes)
   * - Clock-pin slew at TT
     - 65.8 ps
     - 61.75 ps on 5 pins (BIST leaf)
   * - Port registers from the mean
     - 83.2 ps
     - 39.8 ps at most (pass)
   * - Static drop
     - VSS 1.74%, VDD not solved
     - 1.73% (12.1 mV), both rails solved
   * - Full-load power (TT)
     - 50.65 mW
     - 50.18 mW (clock 4.50 mW)
   * - Idle and refetch-bound power, share of full load
     - 14.9%, 44.0%
     - 14.4%, 44.2%
   * - Clock insertion at SS, mean and spread
     - 544.3 ps, 133.2 ps
     - 517.9 ps, 71.2 ps
   * - Hold buffers in the tree stage's repair
     - 63 (repair stopped at -44.2 ps)
     - 8,749 (met +9.9 ps)
   * - Cells after routing
     - 130,587
     - 130,087
   * - Detailed routing, time and peak memory
     - 2 h 06 min, 45.8 GB
     - 1 h 56 min, 40.0 GB

Stage peaks from the flow's own summary (MB): placement 2,294 (global placement), clock tree
2,932, global routing 4,681, detailed routing 40,036, final report 4,075.

The timing-driven placer's -2.2 ns
----------------------------------

The placer prints `[INFO GPL-0106] Timing-driven: worst slack -2.2e-09` during its timing-driven
iterations, on a netlist from which 14,981 synthesis buffers have been removed and before its own
repair_design. The globally placed database, timed in the flow's SDC at SS with placement
parasitics, reads a worst slack of -34.0 ps (compactor_write_data[253]) in the clk group and
+244.1 ps in the path-delay group (rst_n to m_axi_wvalid). No path of the placed design is near
-2.2 ns, so the figure is the placer's intermediate estimate.

Supply check in CI
------------------

`make grid` (scripts/grid_check.tcl, a CI step after placement) runs the flow's own connectivity
check on VDD and VSS. On full-2's placement it failed, as it should::

    [ERROR PSM-0069] Check connectivity failed on VDD.
    [INFO PSM-0040] All shapes on net VSS are connected.
    grid_check: FAIL unconnected shapes or supply pins on VDD

The same check on full-3's global placement, before legalization, also fails (cells off their rows),
so CI keeps it on the detailed placement.

Open
----

Setup at SS still misses by 50.5 ps after routing, with nothing repaired after detailed routing,
since the ECO stage's router does not fit in memory. The clock-pin slew misses on the BIST leaf by
1.75 ps. 40.0 GB leaves 7 GB of the machine free during routing, 1 GB short of the aim.
The per-branch clock report's lines above are the SS totals only; the branch table was not copied.

.. image:: full-3.png
