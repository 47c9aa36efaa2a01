rel-1: closing run and release 1.0
==================================

Rel-1 ran ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit b888cfe into an
empty build folder: the frozen RTL (927e77b) through every stage to GDS, the whole sign-off in both
modes and the project's own checks, all at 8 threads. The same database then gave the hand-off views
(``make handoff``, runs/handoff-2.rst) and ``signoff run --release``. The flow is that of full-6b,
which reused full-6's stages through detailed routing; rel-1 built every stage anew.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
   * - synthesis
     - 3 min 17 s
     - 0.9 GB
   * - floorplan
     - 3 min 24 s
     - 1.2 GB
   * - placement (global, resize, detailed)
     - 19 min 7 s
     - 2.4 GB
   * - clock tree and repair
     - 21 min 49 s
     - 3.0 GB
   * - global routing and repair
     - 41 min 27 s
     - 4.7 GB
   * - detailed routing (jemalloc)
     - 1 h 44 min
     - 41.1 GB (router's own line 40.2 GB)
   * - ECO (extraction, swaps)
     - 3 min 57 s
     - not read
   * - final report and GDS
     - 6 min 22 s
     - 4.4 GB
   * - sign-off, both modes
     - 31 min
     - not read

Times run from one stage's database to the next, and peaks are the tools' own. From start to the verdict took 3 h 55 min, beside pre-routing experiments that shared the machine
(runs/power-2.rst). The stage databases through the clock tree are byte for byte those of full-6,
and the logs of global routing differ from full-6's only in times and paths. The ECO stage printed
full-6b's lines::

    before: setup -51.02 ps, hold 4.07 ps, cells by threshold R 100878 L 29367 SL 0
    clock net clknet_3_2__leaf_clk_bist: register clock pins up to 63.8 ps, driver clkbuf_3_2__f_clk_bist to SLVT
    clock net clknet_4_0_0_u_writeback.beat_clk: register clock pins up to 61.6 ps, driver clkbuf_4_0_0_u_writeback.beat_clk to SLVT
    clock net clknet_leaf_15_u_refetch_unit.g_entry\[0\].group_clk: register clock pins up to 66.6 ps, driver clkbuf_leaf_15_u_refetch_unit.g_entry\[0\].group_clk to SLVT
    setup pass 1: 28 endpoints under 5 ps, 33 cells to SLVT, setup now -1.33 ps
    setup pass 2: 3 endpoints under 5 ps, 3 cells to SLVT, setup now 3.21 ps
    setup pass 3: 1 endpoints under 5 ps, 1 cells to SLVT, setup now 5.56 ps
    after: setup 5.56 ps, hold 4.07 ps, cells by threshold R 100850 L 29355 SL 40

Sign-off
--------

::

    SIGNOFF PASS strsort: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure of report.json equals full-6b's, and runs/signoff.csv as written by this run equals the
committed one byte for byte.

.. list-table::
   :header-rows: 1

   * - Figure
     - rel-1
     - Limit
   * - Setup at SS, functional mode
     - +5.6 ps
     - no negative slack
   * - Hold at FF, both modes
     - +4.1 ps
     - no negative slack
   * - Clock-pin slew at TT
     - 59.63 ps, 0 of 17,608 pins over
     - 60 ps
   * - Port registers from the mean, ``clk`` at SS (functional)
     - 31.5 ps
     - 50 ps
   * - ``clk`` insertion at SS, mean and spread
     - 510 ps, 77 ps
     - none
   * - Static IR drop at 1.25 times full load
     - 1.73% on VSS, 1.58% on VDD
     - 2.4%
   * - Power in sign-off's distribute window, TT
     - 50.31 mW (4.52 mW clock, 31.55 mW memory, 1.25 mW leakage)
     - reported
   * - Cells, cell area, utilization
     - 130,375 placed, 17,445 um2, 56.6%
     - none
   * - DRC (112 of 560 windows) and router
     - 0 and 0
     - clean

Own checks
----------

``make own-checks`` on the same database: five passed and one failed (``own-checks: 5 passed, 1
failed``), so ``make signoff`` exited with an error.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, every chain
     - ``17 passed, 0 failed``: 16 chains (15 on ``clk`` of 1,153 or 1,154 flops, one on ``hclk`` of
       306) and the chain report, 17,608 scan flops
   * - four-state after reset
     - ``24 passed, 0 failed``, 0 of 439 payload bits unknown at the end
   * - memory BIST on the final netlist
     - ``9 passed, 0 failed``: ``BIST_STATUS 00000002`` and, with INVERT, ``0001ff06``, both after
       2,916 ``clk`` cycles
   * - power ratio
     - ``FAIL idle 17.8%`` and ``FAIL partial 54.5%`` of full load (limits 15% and 45%), see below
   * - clock report
     - ``clk`` at SS 519.6 ps mean, 81.4 ps skew over 17,311 sinks; ungated 30.7 ps, datapath
       24.5 ps, fetch 68.5 ps, memory 57.7 ps; ``hclk`` 99.6 ps mean, 3.8 ps skew
   * - layout figures
     - 1.400 to 1, 56.6% utilization, 40 SLVT cells of 130,375

``make bist-fault`` then ran the same BIST build with bit 0 of bank b1's read data held at 0 in its
simulation model. Only bank b1 failed March C-, and every macro still failed with INVERT::

    fault: rd_out[0] of u_record_buffer.bank_b1.u_macro held at 0
    BIST_STATUS 00002006, DONE after 2916 clk cycles; with INVERT 0001ff06, DONE after 2916
    FAIL bank_b1: fails March C-, fails with INVERT
    fault check passed: planted in bank_b1, March C- failed bank_b1
    8 passed, 1 failed

The power-ratio check, at TT on the routed netlist and its extracted parasitics, read standard-cell
power of 2.691 mW idle, 15.115 mW over the partition phase, 18.690 mW in the distribute sweep and
8.238 mW refetch-bound. Against full-3 with the ECO (runs/power-1.rst) the ratios moved by a tenth
of a point at most. The attempts at them are in runs/power-2.rst.

Release
-------

``signoff run signoff/strsort.toml --release`` on the same checkout and database, with its own
output folder, took 39 minutes beside the own checks and printed::

    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS strsort: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars compare the figures with runs/signoff.csv, which this run wrote. The command reads
only its own pending keys, and signoff/pending holds one of the project's own, the power ratios, so
release 1.0 is not signed off as the specification defines it: idle power is 17.8% and
refetch-bound power 54.5% of full load against 15% and 45%.

``make handoff`` on the final database built every view, read them back and compared them with the
flat block in 14 minutes (runs/handoff-2.rst); its comparison table, LEF, netlist and SS Liberty
equal those built from full-6b's database. The picture runs/rel-1.png is ``make final-image`` of
this run.

Every figure in the README's targets table was compared with this run's reports: sign-off's
report.json, the ECO stage's and own checks' lines above, and the power table of ``make power-ratio
POWER_RUN=rel-1``.

Not checked
-----------

The DRC deck ran on 112 of the die's 560 windows. Equivalence was proved with ``scan_en`` and
``test_mode`` at 0. Memory power rests on typical-only views and is an estimate.
