rel-2: closing run and release 1.1
==================================

Rel-2 ran ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit 1016965 into an
empty build folder, at 8 threads: the clock-gated RTL through every stage to GDS, the whole
sign-off in both modes and the project's own checks. The same database then gave the hand-off views
(``make handoff``, runs/handoff-3.rst) and ``signoff run --release``. Against rel-1 (runs/rel-1.rst)
the design gains the clock gating of power-2 and power-3, and the clock tree the smaller cells of
power-2's first attempt (BUFx2 delay chains, BUFx4f and BUFx6f leaves, no dummy loads).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
   * - synthesis
     - 3 min 7 s
     - 0.9 GB
   * - floorplan
     - 2 min 14 s
     - 1.2 GB
   * - placement (global, resize, detailed)
     - 16 min 17 s
     - 2.4 GB
   * - clock tree and repair
     - 28 min 7 s
     - 2.9 GB
   * - global routing and repair
     - 39 min 31 s
     - 4.7 GB
   * - detailed routing (jemalloc)
     - 2 h 8 min
     - 41.3 GB (router's own line 40.3 GB)
   * - ECO (extraction, swaps)
     - about 3 min
     - not read
   * - final report and GDS
     - 5 min 55 s
     - 4.3 GB
   * - sign-off, both modes
     - about 24 min
     - not read

From start (04:10 UTC) to the verdict took about 4 h 11 min, beside CI on the same commit, the
gating checks and a power measurement of the clock tree stage (runs/power-3.rst). Detailed routing
took 24 minutes longer than rel-1's, in its first two passes (43,730 violations after the first,
as rel-1's 44,114).

Timing through the stages
-------------------------

The clock tree's repair ended at -22.57 ps of setup and +9.44 ps of hold, with 9,036 hold buffers.
Global routing's repair ended at -42.69 ps, and could not improve the worst endpoint::

    final |  0 | 2117 | 190 | 42 | 163 | +0.1% | -42.694 | -9802.2 | -148.5 | 282 | gen_lane\[0\].u_partition_lane.pivot\[5\]$_SDFFE_PP0P_/D
    [WARNING RSZ-0062] Unable to repair all setup violations.

Global routing had no overflow, and the misses were few (TNS -148.7 ps), so detailed routing went
ahead. The endpoint is a bit of the pivot register, which synthesis shares between the sequencer
and the lanes and which sits behind the sequencer's data gate. Its path runs from the read aligner's
``pivot_depth`` on ``clk_datapath`` through the median of three. At the clock tree stage, on
placement wires, its capture clock arrived 62.7 ps before its launch clock. The routed wires read
-25.81 ps, and the ECO stage closed it by threshold voltage::

    before: setup -25.81 ps, hold -2.28 ps, cells by threshold R 105232 L 25672 SL 0
    setup pass 1: 6 endpoints under 5 ps, 18 cells to SLVT, setup now -0.68 ps
    setup pass 6: 1 endpoints under 5 ps, 1 cells to SLVT, setup now 5.40 ps
    hold pass 1: 9 endpoints under 3 ps, 8 cells one threshold slower, hold now 0.47 ps
    after: setup 5.40 ps, hold 0.47 ps, cells by threshold R 105229 L 25650 SL 25

Sign-off
--------

::

    SIGNOFF PASS strsort: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run wrote runs/signoff.csv, which is committed as written.

.. list-table::
   :header-rows: 1

   * - Figure
     - rel-1
     - rel-2
     - Limit
   * - Setup at SS, functional mode
     - +5.6 ps
     - +5.4 ps (``pivot_depth[0]`` to ``pivot[1]``)
     - no negative slack
   * - Hold at FF, both modes
     - +4.1 ps
     - +3.3 ps (``cmd_dst_addr[11]`` to ``batch_dst_addr[11]``)
     - no negative slack
   * - Clock-pin slew at TT
     - 59.63 ps
     - 48.61 ps, 0 of 17,606 pins over
     - 60 ps
   * - Port registers from the mean, ``clk`` at SS (functional)
     - 31.5 ps
     - 27.9 ps
     - 50 ps
   * - ``clk`` insertion at SS, mean and spread
     - 510 ps, 77 ps
     - 471 ps, 97 ps
     - none
   * - Static IR drop at 1.25 times full load
     - 1.73% on VSS, 1.58% on VDD
     - 1.70% on VSS, 1.57% on VDD
     - 2.4%
   * - Power in sign-off's distribute window, TT
     - 50.31 mW (4.52 mW clock)
     - 49.88 mW (3.75 mW clock, 31.52 mW memory, 1.24 mW leakage)
     - reported
   * - Cells, cell area, utilization
     - 130,375 placed, 17,445 um2, 56.6%
     - 131,034 placed, 17,466 um2, 56.7%
     - none
   * - Synthesized cells
     - 124,655
     - 123,915
     - about 125,000
   * - DRC and router
     - 0 and 0
     - 0 and 0
     - clean

Own checks
----------

``make own-checks`` on the same database: ``own-checks: 6 passed, 0 failed``, and ``make signoff``
exited 0.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, every chain
     - ``17 passed, 0 failed``: 16 chains and the chain report, 17,606 scan flops
   * - four-state after reset
     - ``24 passed, 0 failed``
   * - memory BIST on the final netlist
     - ``9 passed, 0 failed``: ``BIST_STATUS 00000002`` and, with INVERT, ``0001ff06``, both after
       2,916 ``clk`` cycles
   * - power ratio
     - ``PASS idle 6.9%`` and ``PASS partial 34.8%`` of full load (limits 15% and 45%)
   * - clock report
     - ``clk`` at SS 478.6 ps mean, 96.9 ps skew over 17,309 sinks; ungated 60.5 ps, datapath
       30.9 ps, fetch 69.4 ps, memory 64.2 ps, loader 32.8 ps, sequencer data gate 32.6 ps;
       ``hclk`` 101.7 ps mean, 10.6 ps skew
   * - layout figures
     - 1.400 to 1, 56.7% utilization, 131,034 standard cells, 25 SLVT

The power-ratio check, at TT on the routed netlist and its extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Window (standard cells, mW)
     - rel-1
     - rel-2
   * - idle
     - 2.691
     - 0.998
   * - partition phase (full load)
     - 15.115
     - 14.538
   * - distribute sweep
     - 18.690
     - 18.310
   * - refetch-bound
     - 8.238
     - 5.053
   * - idle and refetch-bound ratios
     - 17.8% and 54.5%
     - 6.9% and 34.8%

The routed ratios are within 0.3 points of those measured at the clock tree stage (7.0% and 35.1%,
runs/power-3.rst).

The BIST build of ``make bist-fault`` then ran on rel-2's final netlist by hand, with its own work
folder, and with bit 0 of bank b1's read data held at 0 only bank b1 failed March C-::

    fault: rd_out[0] of u_record_buffer.bank_b1.u_macro held at 0
    BIST_STATUS 00002006, DONE after 2916 clk cycles; with INVERT 0001ff06, DONE after 2916
    fault check passed: planted in bank_b1, March C- failed bank_b1
    8 passed, 1 failed

Release
-------

``signoff run signoff/strsort.toml --release`` on the same checkout and database, with its own
output folder, took 21 minutes beside the own checks and printed::

    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS strsort: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars compare the figures with runs/signoff.csv, which this run wrote. signoff/pending is
empty, so release 1.1 is signed off as the specification defines it. ``make handoff`` built the
views from the final database in 11 minutes and read them back (runs/handoff-3.rst). The picture
runs/rel-2.png was drawn by flow/image.tcl and flow/image.py from this run's final database (the
steps of ``make final-image``, run by hand beside sign-off).

Not checked
-----------

The DRC deck ran on 112 of the die's 560 windows, as on rel-1. Equivalence was proved with ``scan_en``
and ``test_mode`` at 0. Memory power rests on typical-only views and is an estimate. ``make gating-check`` is not part of sign-off or CI; it passed on
the RTL of this commit and on the later bench (runs/power-3.rst).
