rel-5: closing run of commit 326e661 for release 1.3
====================================================

Rel-5 ran ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit 326e661 into an empty
build folder, at 8 threads pinned to eight cores, from 12:36 UTC on 26 December, with nothing else
writing into its folder. The commit's flow is tree-11's
(runs/rel-4.rst) with rel-4's fixes: instances of the tree scripts named with the suffix ``_buf``,
a second buffer at the far pins of a far-pin split, a memory clock offset of 15 ps, and the ECO
stage's slew pass and hold aim of 6 ps. Its placed database equals rel-4's (the stage log's odb digest
``4d34e6abda73e6bafdab`` in both), and its clock tree stage repeated tree-11's figures exactly.
CI ran beside its first 25 minutes (``ci: 11 passed, 0 failed`` on the same commit).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - rel-3
     - rel-4
     - rel-5
   * - synthesis
     - 2 min 30 s, 0.9 GB
     - 3 min 19 s, 0.5 GB
     - 2 min 34 s, 0.9 GB
   * - placement (global, pins, resize, detailed)
     - 14 min 55 s, 2.3 GB
     - 17 min 22 s, 2.3 GB
     - 19 min 48 s, 2.4 GB (global placement beside CI)
   * - clock tree and repair
     - 30 min 46 s, 2.9 GB
     - 23 min 29 s, 2.8 GB
     - 24 min 25 s, 2.8 GB
   * - global routing and repair
     - 30 min 46 s, 4.7 GB
     - 32 min 35 s, 4.6 GB
     - 29 min 31 s, 4.6 GB, no overflow
   * - detailed routing (jemalloc)
     - 1 h 37 min, 41.1 GB
     - 1 h 56 min, 40.8 GB, 0 violations
     - 1 h 56 min, 40.8 GB, 0 violations

runs/rel-5-units.png is the routed block (``flow/image.tcl`` and ``flow/image.py``, the commands
of ``make final-image``, run on the final database from outside the build folder while sign-off
ran).

Detailed routing took 1 h 56 min 16 s, within rel-3's time plus a quarter (2 h 1 min), and peaked
at 40.76 GB against the aim of 39 GB, as rel-4 did (40.75 GB). Its passes followed rel-4's: 43,469
violations after the first against 42,319, 5,470 after the third against 5,443, and none at the
end.

.. list-table:: Flow's view, SS setup and FF hold
   :header-rows: 1

   * - Stage
     - rel-3
     - rel-4
     - rel-5
   * - clock tree repair, setup and hold buffers
     - -49.3 ps, 8,574
     - -51.2 ps, 3,384
     - -50.7 ps, 3,041
   * - global routing repair, setup and TNS
     - -51.1 ps, -194.1 ps, no overflow
     - -56.7 ps, -215.5 ps, no overflow
     - -60.7 ps, -222.3 ps, no overflow; 381 hold buffers more
   * - routed wires, setup and hold
     - -54.7 ps, +2.0 ps
     - -77.9 ps, -29.1 ps (clock wires missing)
     - -57.4 ps, -0.9 ps
   * - after the ECO stage
     - +5.1 ps, +2.0 ps, 82 SLVT
     - +5.5 ps, -9.3 ps, 272 SLVT
     - +5.6 ps, -0.1 ps, 75 SLVT

The ECO stage's hold of -0.1 ps is ``scan_in[11]`` into a chain head with the flow's 10 ps input
margin. The stage's hold report lists five paths for each clock group, and all ten start at input
ports, down to +8.98 ps, the fifth ``hclk`` path. An earlier version of this record read that as a
floor for the register paths, which it is not: the worst register path in the stage's view was
+6.04 ps into bank a3, as in sign-off (runs/eco-view-1.rst). The stage's slew pass found no pin
over the limit, and its clock slew check printed ``[INFO FLW-0977] PASS 0 of 17606 register clock
pins over 55.0 ps at TT, worst 52.64 ps at cmd_src_addr[7]$_SDFFE_PP0P_/CLK``, so no clock driver
was swapped.

Sign-off
--------

Sign-off ran from 16:01 to 16:24 UTC and ended::

    SIGNOFF PASS strsort: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``--record`` wrote 23 figures to the clone's runs/signoff.csv, which this record takes over.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - rel-3
     - rel-5
     - Limit or aim
   * - Setup at SS, functional mode
     - +5.1 ps
     - +5.58 ps, ``u_read_aligner.pivot_depth[15]`` to ``equal_final``
     - no negative slack; no worse than rel-3
   * - Hold at FF, both modes
     - +4.1 ps
     - +6.04 ps, ``compactor_write_data[395]`` to ``wd_in[11]`` of bank a3
     - no negative slack; aim +6 ps
   * - Register hold at SS and TT
     - not read
     - +10.4 ps and +14.1 ps, scan inputs (SI pins)
     - no negative slack
   * - Clock-pin slew at TT
     - 59.43 ps
     - 52.64 ps, ``cmd_src_addr[7]``
     - at most 60 ps; aim 55 ps
   * - Port registers from the mean, ``clk`` at SS
     - 27.6 ps
     - 35.6 ps, ``u_axi_master.aw_skid_addr[32]``
     - at most 50 ps
   * - ``clk`` arrival at the registers, SS: mean, earliest to latest
     - 476.6 ps, 447.5 to 532.8 ps
     - 325.0 ps, 298.5 to 423.9 ps
     - aims: 320 ps, 50 ps between earliest and latest
   * - Slew and capacitance
     - pass
     - pass; worst data pin 313 ps at SS (``place22212/A``, limit 320)
     - Liberty and SDC limits
   * - Power in the drop window (distribute sweep, TT)
     - 49.73 mW, 3.72 mW clock
     - 49.88 mW, 3.67 mW clock
     - reported
   * - Static drop, VSS and VDD
     - 1.60% and 1.57%
     - 1.60% and 1.57%
     - at most 2.4%
   * - Placed standard cells, cell area, utilization
     - 130,443, 17,409 um2, 56.6%
     - 124,885, 17,010 um2, 55.8%
     - reported
   * - Wire length
     - 1,047,670 um
     - 1,073,928 um
     - reported
   * - Mutants caught
     - 29 of 30
     - 29 of 30
     - at least 85%

The ``clk`` arrivals are sign-off's own, from its timing tables (the sink rows of
``timing/func/SS/sta.tsv``, midway between early and late with the derates). 17,254 of the 17,300
register clock pins on ``clk`` arrive before 360 ps at SS; the latest five are the three
``u_record_buffer.fetch_read_bank`` registers (up to 423.9 ps), ``u_axi_master.write_addr[8]`` and
``u_mbist.element[0]``.

Paths at the memories and the clock gates
-----------------------------------------

A scratch OpenROAD session read the final database with sign-off's SPEF of each corner and the
functional SDC, with the libraries that scripts/port_slack.tcl reads, and took the worst path of
each group (setup at SS, hold at FF) and each memory clock pin's late arrival against the mean of
the 17,615 register clock pins, both with the SDC's derates. rel-3's database was read the same way.

.. list-table::
   :header-rows: 1

   * - Paths
     - Setup at SS, rel-3
     - Setup at SS, rel-5
     - Hold at FF, rel-3
     - Hold at FF, rel-5
   * - into the banks
     - +6.4 ps
     - +27.0 ps (``wd_in[77]`` of bank a0)
     - +10.6 ps
     - +6.0 ps (``wd_in[11]`` of bank a3)
   * - out of the banks
     - +82.0 ps
     - +26.7 ps (bank b2 to ``u_refetch_unit``)
     - +187.2 ps
     - +233.7 ps
   * - into the stack
     - +276.9 ps
     - +223.3 ps
     - +11.3 ps
     - +9.3 ps
   * - out of the stack
     - +353.5 ps
     - +262.5 ps
     - +197.3 ps
     - +210.2 ps
   * - clock gate enables
     - +10.9 ps
     - +32.0 ps (``u_writeback.g_queue[0]``'s gate)
     - +103.4 ps
     - +99.7 ps
   * - root gate enables, five gates
     - not read
     - +371.6 to +393.5 ps
     - not read
     - +276.4 to +281.4 ps
   * - memory clock pins after the registers' mean
     - -17.8 to +37.9 ps (stack +18.7)
     - +35.6 to +48.2 ps (stack +13.7)
     - -18.5 to +7.5 ps (stack -5.8)
     - +27.6 to +40.1 ps (stack +18.5)

The memory clock pins stand 36 to 48 ps after the registers at SS on the routed wires, against the
15 ps planned and the 14.5 ps that the clock tree stage estimated before routing on its wire
estimate. The clock report, which drops the derates, agrees: the bank gates' clock pins, one ICG
ahead of the banks, read 368.1 ps at SS against 333.5 ps for the mean of all clock pins. Where the
20 to 30 ps against the estimate came from was not traced in this run. The paths at the banks show
the later memory clocks: setup into the banks rose from +6.4 to +27.0 ps, the read path fell from
+82.0 to +26.7 ps, and hold into the banks is the block's worst hold, +6.0 ps at FF. Every figure passes, but the aim of the memory pins within 10 ps
of their offset is missed.

Port timing with the plan
-------------------------

scripts/port_slack.tcl timed each interface's worst path on the final netlist with sign-off's
extracted parasitics, as for rel-3; the integration notes' section Port timing gives the table with
rel-3's figures beside rel-5's. Every group closes. The lowest setup figure at a port is
``m_axi_wready`` into ``m_axi_wdata[27]``, +65.3 ps (rel-3's lowest was ``m_axi_arready``, +28.9
ps), and the lowest hold figure is ``scan_in[11]`` into a chain head, +14.9 ps (rel-3: +8.7 ps),
then ``m_axi_rdata[23]``, +19.0 ps, and ``s_ahb_hwdata[27]``, +19.2 ps.

Own checks
----------

The own checks ran after sign-off, from 16:24 to 16:59 UTC, and printed ``own-checks: 10 passed, 0
failed``; ``make signoff`` exited 0.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, every chain
     - ``17 passed, 0 failed``: chains 0 to 14 of 1,153 or 1,154 flops on ``clk``, chain 15 of 306
       on ``hclk``, 17,606 scan flops in the report
   * - four-state after reset
     - ``24 passed, 0 failed``
   * - memory BIST on the final netlist
     - ``9 passed, 0 failed``: every macro passes March C- and fails with INVERT (DONE after 2,916
       ``clk`` cycles)
   * - power ratio
     - ``PASS idle 6.5%`` and ``PASS partial 33.6%`` of full load (14.460 mW over the partition
       phase, 0.934 mW idle, 4.861 mW refetch-bound)
   * - clock report
     - ``clk`` at SS 333.5 ps mean, 127.9 ps skew over 17,309 sinks (rel-3: 484.3 ps, 84.9 ps); at
       FF 200.6 ps and 98.6 ps (rel-3: 289.5 ps, 56.8 ps); ``hclk`` 98.0 ps mean, 7.1 ps skew at SS
   * - layout figures
     - 55.8% utilization, 75 SLVT cells (0.1%), outline 1.400 to 1
   * - pin check
     - ``pin check: 815 of 815 pins as planned, 0 failures``: release 1.2's pin plan
   * - bump check
     - ``bump-check: signoff/bumps.toml equals the bump sources of the final database``
   * - reset path check
     - ``hresetn reaches 304 hclk register inputs and 1 clk register inputs``, ``PASS, 0 failures``
   * - gating check
     - lockstep with the freeze commit 927e77b and the gates held open, ``20 passed, 0 failed``

``scripts/bist_netlist.py --fault bank_b1`` (the ``make bist-fault`` build, run from the script on
the final netlist with its work folder outside the build folder, beside the release run) held
``rd_out[0]`` of bank b1 at 0. Only bank b1 failed March C- (``BIST_STATUS 00002006``), and the
script printed ``fault check passed: planted in bank_b1, March C- failed bank_b1``.

The clock report's branches at SS, without the derates, over the register and memory clock pins:

.. list-table::
   :header-rows: 1

   * - Branch
     - Sinks
     - Earliest to latest, SS
     - Mean, SS
     - Mean, FF
   * - ungated
     - 177
     - 330.5 to 432.6 ps
     - 341.9 ps
     - 215.4 ps
   * - ``clk_datapath``
     - 3,305
     - 310.8 to 350.4 ps
     - 324.5 ps
     - 198.1 ps
   * - ``clk_fetch``
     - 6,663
     - 311.4 to 367.9 ps
     - 332.6 ps
     - 196.8 ps
   * - ``clk_memory``
     - 3,585
     - 316.2 to 408.4 ps
     - 343.5 ps
     - 205.5 ps
   * - ``clk_bist``
     - 68
     - 304.7 to 388.7 ps
     - 335.0 ps
     - 202.7 ps
   * - ``clk_loader``
     - 2,754
     - 309.5 to 346.9 ps
     - 330.6 ps
     - 200.9 ps
   * - ``u_sequencer.data_clk``
     - 749
     - 323.7 to 362.4 ps
     - 341.6 ps
     - 217.3 ps
   * - bank gates (clock pins of the eight ICGs)
     - 8
     - 363.3 to 375.4 ps
     - 368.1 ps
     - 229.0 ps

Each branch but the ungated one, the memory branch and the BIST's lies within 57 ps; the spread of
the whole tree comes from a few late registers on the ungated, memory and BIST branches. The
datapath branch is the earliest, as planned (useful skew for the comparison paths).

Before and after
----------------

Release 1.2's closing run rel-3 against release 1.3's rel-5, each from a clean checkout into an
empty build folder.

.. list-table::
   :header-rows: 1

   * - Figure
     - rel-3 (release 1.2)
     - rel-5 (release 1.3)
     - Aim or stopper
   * - ``clk`` insertion at SS, mean, sign-off's tables (clock report)
     - 476.6 ps (484.3 ps)
     - 325.0 ps (333.5 ps)
     - aim at most 320 ps: missed by 5 ps
   * - Earliest to latest register at SS, sign-off's tables (clock report skew)
     - 85.3 ps (84.9 ps)
     - 125.4 ps (127.9 ps)
     - aim at most 50 ps: missed
   * - ``clk`` insertion at FF, mean (clock report)
     - 285.4 ps (289.5 ps)
     - 196.1 ps (200.6 ps)
     - hand-off figure
   * - Memory clock pins after the registers' mean, SS and FF, with the derates
     - -17.8 to +37.9 ps, -18.5 to +7.5 ps
     - +35.6 to +48.2 ps, +27.6 to +40.1 ps
     - aim 15 ps within 10 ps: missed
   * - Worst register clock-pin slew at TT (sign-off)
     - 59.43 ps
     - 52.64 ps
     - aim 55 ps: met; stopper 59.43 ps: held
   * - Hold buffers, clock tree stage and global routing
     - 8,574 and 485 (9,059)
     - 3,041 and 381 (3,422)
     - aim at most 4,287: met (62% fewer)
   * - Placed standard cells, cell area (sign-off)
     - 130,443, 17,409 um2
     - 124,885, 17,010 um2
     - reported
   * - Clock power in sign-off's window (distribute sweep, TT)
     - 3.72 mW of 49.73 mW
     - 3.67 mW of 49.88 mW
     - reported
   * - Standard-cell power over the partition phase, idle, refetch-bound
     - 14.477, 1.012, 5.000 mW
     - 14.460, 0.934, 4.861 mW
     - stopper: no higher than rel-3: held
   * - Idle and refetch-bound ratios
     - 7.0%, 34.5%
     - 6.5%, 33.6%
     - limits 15% and 45%: met
   * - Setup at global routing, on the routed wires, SLVT cells after the ECO stage
     - -51.1 ps, -54.7 ps, 82
     - -60.7 ps, -57.4 ps, 75
     - reported
   * - Setup at SS, hold at FF (sign-off)
     - +5.1 ps, +4.1 ps
     - +5.6 ps, +6.0 ps
     - setup no worse than rel-3: met; hold aim +6 ps: met; stopper +4.1 ps: held
   * - Port registers from the mean, ``clk`` at SS (sign-off)
     - 27.6 ps
     - 35.6 ps
     - at most 50 ps: met
   * - Detailed routing, time and peak memory
     - 1 h 37 min, 41.1 GB
     - 1 h 56 min, 40.8 GB
     - aims 2 h 1 min: met; 39 GB: missed

Rel-3's hold buffers come from runs/tree-causes-1.rst; rel-5's are the repairs' own counts
(``Inserted 3041 hold buffers`` and ``Inserted 381 hold buffers`` in the stage logs). The clock tree's sinks in the clock report include the nine memory clock pins, so its
mean and skew differ a little from sign-off's register-only tables.

Hand-off views
--------------

``make handoff`` ran on rel-5's final database from 16:27 to 17:17 UTC, beside the own checks and
the release run, with its output outside the build folder, and exited 0::

    sdc_references: /work/rel5/build/signoff/strsort/report.json (verdict PASS) timed build/strsort/final.odb, which is /work/rel5/build/strsort/orfs/results/asap7/strsort/base/6_final.odb (sha256 198609e03c51)
    sdc_references: pass, 4 of 4 mode and clock pairs refer to sign-off's registers, from the SDC sources that sign-off read
    readback: pass
    compare: 135 of 815 signal ports without a timed figure in either view: m_axi_arburst[0] ...
    compare: 38412 rows, 0 more than 0.5 ps optimistic, 0 more than 10 ps pessimistic, 0 not computed

The pin plan is release 1.2's (the pin check: 815 of 815 pins as planned). Every model figure lies
1.26 to 2.73 ps on the pessimistic side of flat timing of the block's netlist and SPEF (rel-3: 1.3
to 2.6 ps). The least pessimistic row of each kind, over both sets and the three corners:

.. list-table::
   :header-rows: 1

   * - Figure
     - Least pessimism
     - Row (set, corner, port, related pin, edge, point)
   * - clock to output, max
     - 1.26 ps
     - func, SS, ``m_axi_araddr[5]``, ``clk``, fall, middle
   * - clock to output, min
     - 2.00 ps
     - func, SS, ``irq``, ``hclk``, fall, high
   * - setup
     - 1.70 ps
     - func, TT, ``s_ahb_hsize[1]``, ``hclk``, fall, middle
   * - hold
     - 1.62 ps
     - func, SS, ``hresetn``, ``clk``, rise, middle
   * - input to output, max
     - 1.33 ps
     - func, TT, ``m_axi_wvalid``, ``rst_n`` fall, middle
   * - input to output, min
     - 2.00 ps
     - func, SS, ``m_axi_arvalid``, ``rst_n`` fall, high
   * - output transition, max
     - 1.50 ps
     - shift, SS, ``scan_out[2]``, ``clk``, rise, middle
   * - output transition, min
     - 1.28 ps
     - func, SS, ``m_axi_wdata[95]``, ``clk``, fall, middle
   * - input to output transition, max
     - 1.50 ps
     - shift, SS, ``scan_out[2]``, ``test_mode`` rise, middle
   * - input to output transition, min
     - 1.51 ps
     - func, SS, ``m_axi_wvalid``, ``rst_n`` rise, middle

The models' ``clock_tree`` figures for ``clk`` at SS, at the lowest clock transition, run from
271.2 ps (early, rise) to 487.3 ps (late, fall), against rel-3's 392.0 to 575.0 ps.

DRC windows
-----------

Sign-off's own draw and seeds 2, 3, 4, 5, 6, 7, each run with ``signoff run signoff/strsort.toml --only drc --seed N
-j 3`` and its own ``--out`` outside the build folder, beside the own checks, the hand-off and the
release run, gave (scripts/drc_windows.py):

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows
     - New
     - Covered
     - Judged markers
   * - sign-off's own
     - 112
     - 112
     - 112
     - 0 (drc pass)
   * - seed 2
     - 112
     - 74
     - 186
     - 0 (drc pass)
   * - seed 3
     - 110
     - 52
     - 238
     - 0 (drc pass)
   * - seed 4
     - 112
     - 33
     - 271
     - 0 (drc pass)
   * - seed 5
     - 112
     - 21
     - 292
     - 0 (drc pass)
   * - seed 6
     - 112
     - 18
     - 310
     - 0 (drc pass)
   * - seed 7
     - 112
     - 11
     - 321
     - 0 (drc pass)

::

    drc windows: 321 of 560 windows (57.3%) checked at least once; windows of 9.715 x 9.715 um, column and row from the south-west corner

Every draw was clean. After sign-off's draw and six seeds the deck had checked 321 of the 560
windows, against 323 after the same draws on rel-3, whose four further seeds (9 to 12) took it to
345. Seeds 9 to 12 were not run on rel-5: the draws share the machine with the own checks, the
hand-off and the release run, took about 30 minutes each, and could not finish before this record
had to be written. The windows that the deck never reached on rel-5:

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - Windows never drawn
     - Count
     - Column, row
   * - over the eight banks
     - 162
     - rows 0 to 8 of columns 0 to 8 and 19 to 27
   * - on the die's outer ring
     - 34
     - 0,9 0,10 0,11 0,13 0,15 0,17 0,18 1,19 2,19 8,19 9,19 12,0 13,0 14,0 15,0 16,0 17,0 18,0
       18,19 20,19 21,19 22,19 23,19 25,19 26,19 27,9 27,10 27,12 27,14 27,15 27,16 27,17 27,18
       27,19
   * - elsewhere, next to the banks, the stack or the die's edge
     - 43
     - 1,9 1,10 1,15 1,18 2,10 2,18 3,9 3,10 4,9 5,17 7,17 8,16 8,17 9,1 9,2 9,5 9,8 10,17 13,1
       13,12 14,1 14,2 15,1 17,1 18,4 18,5 20,11 21,18 22,18 23,10 23,18 24,10 24,17 24,18 25,9
       25,13 25,16 25,17 25,18 26,9 26,10 26,16 26,17

In these windows the router's own check, with 0 violations over the whole die, stands in for the
deck, and the rules that the kit's deck adds to the router's stay unchecked. As on rel-3, no draw
fell over the banks.

Release
-------

``signoff run signoff/strsort.toml -j 7 --release --out /var/cache/strsort/rel5-release`` ran in
the clone, with the records of ``--record`` in its runs/signoff.csv, from 16:43 to 17:32 UTC, beside
the own checks, the hand-off and the DRC draws, and ended::

    SIGNOFF PASS strsort: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with ``PASS record 25 of 25 items passed`` against the figures that sign-off recorded, and
signoff/pending empty. Commit 326e661 is release 1.3. Its figures repeat the closing run's: setup
+5.577 ps and hold +6.036 ps, cell area 17,010 um2, power 49.884 mW.

Every stopper of the release plan holds: sign-off, the own checks, the hand-off and the release run
pass; hold at FF (+6.0 ps) and clock-pin slew at TT (52.64 ps) have more margin than rel-3's (+4.1 ps,
59.43 ps); standard-cell power over the partition phase, idle and refetch-bound (14.460, 0.934 and
4.861 mW) lies under rel-3's (14.477, 1.012 and 5.000 mW), the partition phase by 0.017 mW; and the
ratios (6.5%, 33.6%) are under their limits.

Items of the release plan
-------------------------

- Causes first: runs/tree-causes-1.rst (hold buffers by endpoint class, the tree by level, clock
  power by part, on rel-3's database).
- The tree by structure: trunk, taps, memory branch and its offset, one threshold voltage for the
  tree's cells and no delay chain of more than two buffers, in the flow scripts and the
  specification's section Clock tree; measured here. Insertion (325.0 ps against 320), spread
  (125.4 ps against 50) and the memory offset (36 to 48 ps against 15 within 10) miss their aims.
  Clock-pin slew at TT is 52.64 ps in sign-off and in the ECO stage's check alike, with no clock
  driver swapped; port registers stand within 35.6 ps.
- Scan order and hold buffers: the clock tree stage reordered the chains by leaf net
  (``[INFO FLW-0944] scan hops across leaf nets: 11288 before, 1108 after``, runs/scan-order-1.rst),
  keeping 16 chains, the domain split and the lengths; 3,041 hold buffers at the stage against
  8,574, and 124,885 cells and 17,010 um2 against 130,443 and 17,409 um2. The scan shift simulation
  passes every chain.
- Margins: hold +6.0 ps at FF in both modes, setup +5.6 ps at SS, 75 SLVT cells.
- Power and memory: clock power 3.67 mW against 3.72 mW in sign-off's window; standard-cell power
  14.460, 0.934 and 4.861 mW against 14.477, 1.012 and 5.000 mW; ratios 6.5% and 33.6%. Detailed
  routing 1 h 56 min at 40.8 GB: the time aim is met and the memory aim of 39 GB is missed, as in
  rel-4, whose passes this run followed.
- The ECO stage's closing log line now agrees with its report: ``after: setup 5.58 ps, hold -0.07
  ps`` in both (runs/eco-log-1.rst). DRC windows: see above. The README is short and points to the
  records, and its picture is rel-5's routed block, runs/rel-5-units.png.

What failed or was not checked
------------------------------

- The aims of 320 ps insertion, 50 ps spread and the memory clock pins within 10 ps of 15 ps are
  missed. The cause of the memory branch's 20 to 30 ps over its stage estimate was not traced.
- Detailed routing peaked at 40.8 GB against the aim of 39 GB.
- DRC seeds 9 to 12 were not run on rel-5, so its deck coverage (321 windows) is compared with rel-3's
  after the same six seeds (323), not with rel-3's 345.
- Hold at FF keeps +6.0 ps, at a bank input, which meets the aim with no ps to spare; a top that
  times the block flat may read it a few ps lower (integration notes, section Sign-off margins).
- The paths at the memories and clock gates come from a scratch session on sign-off's SPEF, not
  from a committed script.
