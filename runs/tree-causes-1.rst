tree-causes-1: where rel-3's clk tree spends its hold buffers, insertion and power
==================================================================================

Release 1.2's ``clk`` tree is the tree builder's own result. It is built with the cells and delay
chains that the flow's clock tree stage adds, trimmed to the mean arrival, with port registers
moved onto nearer leaves. This record measures rel-3's databases (commit b32357f) to set the
targets of a new tree. Every figure comes from scripts/clock_causes.tcl on rel-3's final database
``6_final.odb`` with ``6_final.spef`` (routed, extracted), unless the table says otherwise. Arrivals
are the late arrival of the rising clock edge, without the SDC's derates, as scripts/clock_report.tcl
measures them. The hold paths are timed at FF with the flow's constraints (``flow.sdc``: test
controls free and 10 ps more input hold), which is what the repair saw.

Hold buffers
------------

The final database holds 9,059 hold buffers (``hold*``, all BUFx2_ASAP7_75t_R): 8,574 from the
clock tree stage's repair and 485 from the repair at global routing (``Inserted 485 hold buffers``
in 5_1_grt.log). The two are told apart by name, since the clock tree stage's database holds
exactly ``hold28939`` to ``hold37512``. Each buffer's output was followed through buffers and
inverters to the pins it feeds.

.. list-table:: Hold buffers of 6_final.odb by the endpoints they feed
   :header-rows: 1

   * - Endpoints fed
     - Buffers
     - Clock tree stage
     - Global routing stage
   * - scan inputs (SI) only
     - 6,606
     - 6,295
     - 311
   * - functional D pins only
     - 1,299
     - 1,276
     - 23
   * - logic inputs only (D pins, SRAM inputs and gate enables behind one gate)
     - 178
     - 153
     - 25
   * - SRAM input pins only
     - 2
     - 2
     - 0
   * - scan inputs together with D pins or logic
     - 810
     - 722
     - 88
   * - D pins together with logic
     - 164
     - 126
     - 38
   * - in all
     - 9,059
     - 8,574
     - 485

No hold buffer feeds a clock gate enable or an output port directly. The buffers serve 7,689
endpoints, each behind 1.48 of them on average and at most 6.

The table below gives each endpoint's worst hold path at FF. The launch is the clock arrival at the
launching register's clock pin, or the port's input delay for a path from an input port. The
capture is the arrival at the endpoint's clock pin. Where a buffer feeds logic, the path was taken
through the logic pin, so those rows show the worst path through it, which is not always the path
that needed the buffer (the gate enable row, with +103 ps of slack, is such a case).

.. list-table:: Worst hold path of each endpoint, FF, 6_final.odb with 6_final.spef (ps)
   :header-rows: 1

   * - Class
     - Endpoints
     - Launch, mean (range)
     - Capture, mean (range)
     - Capture minus launch, mean (range)
     - Same with 5% derates
     - Worst slack with derates
   * - scan input, launched on ``clk``
     - 5,383
     - 279.7 (44.6 to 301.8)
     - 291.8 (58.3 to 317.6)
     - 12.0 (-40.2 to 58.3)
     - 40.6
     - -0.8
   * - scan input, launched on ``hclk``
     - 5
     - 53.4 (52.1 to 54.0)
     - 58.4 (57.8 to 58.8)
     - 4.9 (3.8 to 6.2)
     - 10.5
     - 18.8
   * - D pin, from a register
     - 445
     - 277.3 (258.8 to 285.7)
     - 288.0 (280.2 to 310.1)
     - 10.7 (-2.4 to 50.3)
     - 39.0
     - 6.9
   * - logic, then D pin, from a register
     - 1,375
     - 270.4 (254.4 to 294.5)
     - 290.5 (262.1 to 312.4)
     - 20.1 (-9.5 to 52.1)
     - 48.3
     - 5.2
   * - D pin, from an input port
     - 266
     - 270.9
     - 283.5 (277.9 to 303.4)
     - 12.6 (7.0 to 32.5)
     - 40.8
     - 3.3
   * - logic, then D pin, from an input port (mostly ``hclk`` registers)
     - 117
     - 58.1 (44.6 to 270.9)
     - 71.8 (55.7 to 303.4)
     - 13.7 (11.1 to 32.5)
     - 20.7
     - 6.9
   * - SRAM input (stack ``wd_in``)
     - 2
     - 277.2
     - 280.0
     - 2.8
     - 30.6
     - 19.2
   * - logic, then SRAM input
     - 71
     - 280.0 (272.7 to 286.4)
     - 277.2 (267.8 to 292.7)
     - -2.8 (-17.4 to 17.9)
     - 25.1
     - 12.2
   * - logic, then clock gate enable
     - 25
     - 263.0 (256.7 to 282.5)
     - 224.7 (195.8 to 267.9)
     - -38.3 (-69.5 to 7.2)
     - -13.9
     - 103.4

Scan shift paths need 82% of the buffers (7,416 of 9,059 feed an SI pin). A hop runs from a
flop's QN straight to the next flop's SI, with no logic to absorb a clock difference. Its hold
requirement is the capture-minus-launch difference (12.0 ps mean) and the derates on both clock
paths (28.6 ps more on average, before the credit for their common part), plus the hold time, the
8 ps uncertainty and the repair's 10 ps margin. The chains are stitched by location in bands
(flow/scan_stitch.tcl), whatever the gating, so a hop almost never joins two flops of one leaf:

.. list-table:: Scan hops with hold buffers, launched on ``clk``, FF (ps)
   :header-rows: 1

   * - Launch and capture flops
     - Hops
     - Capture minus launch, mean (range)
     - Same with 5% derates
   * - on different leaf nets, under different clock gates
     - 5,034
     - 11.9 (-40.2 to 58.3)
     - 40.5
   * - on different leaf nets, under the same gates
     - 332
     - 13.2 (1.8 to 34.6)
     - 41.5
   * - on the same leaf net
     - 1
     - 7.7
     - 36.3
   * - from a ``scan_in`` port (chain head)
     - 16
     - 19.5 (3.2 to 36.3)
     - 46.6

Two flops under different gates share the tree only down to the first gate in which their paths
part. Under different root gates that is the trunk alone (99.0 ps of their 290 ps at FF), so most
of both clock paths is derated against each other.

Insertion
---------

``clk`` reaches its 17,300 registers at 484.3 ps mean at SS (454.6 to 539.5 ps, 84.9 ps spread)
and 289.5 ps at FF, and its nine macros at 495.4 ps (stack) and 482.5 to 513.8 ps (banks). The
table splits each register's insertion by level, where a level's figure runs from the output of
the stage above to its own output, so that it holds the wire into the stage. Trunk buffers are
the non-leaf buffers with no gate above them, including the ungated branch's.

.. list-table:: Mean insertion of the 17,300 ``clk`` registers by level (ps)
   :header-rows: 1

   * - Level
     - Stages per register
     - SS
     - FF
   * - trunk buffers (BUFx12)
     - 3.0
     - 158.1
     - 99.0
   * - delay chains (``delaybuf_*``)
     - 2.8
     - 75.0
     - 42.6
   * - root gate
     - 0.9
     - 40.1
     - 23.6
   * - sequencer's data gate
     - 0.04
     - 1.5
     - 0.9
   * - second-level gate
     - 0.7
     - 22.0
     - 12.0
   * - branch buffers (BUFx12)
     - 4.5
     - 143.0
     - 83.5
   * - leaf buffer
     - 1.0
     - 42.4
     - 25.5
   * - wire to the clock pin
     - none
     - 2.3
     - 2.4
   * - in all
     - 12.9
     - 484.3
     - 289.5

The tree is set by its deepest gated branches: the trunk, a root gate, a second-level gate and
four to five levels of branch buffers. Every shallower branch is padded with a delay chain to the
same depth. The ungated registers carry 13 delay stages (352.1 of their 485.8 ps) and the banks
12.2 (290.6 ps), so most of their insertion is padding.

.. list-table:: Insertion by class of sink, SS (FF in brackets), ps
   :header-rows: 1

   * - Class
     - Sinks
     - Mean
     - Range at SS
     - Delay chain stages and delay
     - Gates
   * - ungated registers
     - 176
     - 485.8 (270.1)
     - 476.2 to 539.5
     - 13.0, 352.1
     - none
   * - bank macros (``u_record_buffer.gate_*``)
     - 8
     - 496.3 (278.6)
     - 482.5 to 513.8
     - 12.2, 290.6
     - 50.8
   * - ``u_gate_datapath``
     - 3,305
     - 486.8 (286.8)
     - 472.6 to 513.4
     - 5.0, 115.9
     - 44.1
   * - ``u_gate_fetch``, entry gates
     - 5,280
     - 485.8 (292.2)
     - 465.6 to 511.6
     - 1.2, 39.1
     - 66.4
   * - ``u_gate_fetch``, item slot gates
     - 296
     - 509.5 (303.2)
     - 490.1 to 528.3
     - 4.5, 133.1
     - 68.9
   * - ``u_gate_loader``, row gates
     - 2,560
     - 477.2 (285.1)
     - 455.4 to 488.5
     - 2.1, 66.8
     - 70.8
   * - ``u_gate_memory``, writeback queue gates
     - 1,664
     - 481.8 (292.6)
     - 467.6 to 502.0
     - 1.0, 28.0
     - 79.8
   * - ``u_gate_memory``, AXI write gate
     - 328
     - 460.6 (281.4)
     - 456.4 to 469.2
     - none
     - 91.6
   * - ``u_gate_bist``
     - 68
     - 507.5 (291.3)
     - 493.5 to 530.3
     - 9.0, 232.8
     - 28.1
   * - sequencer's data gate
     - 749
     - 495.4 (290.4)
     - 480.4 to 517.4
     - 8.0, 203.5
     - 35.4
   * - port registers
     - 776
     - 467.7 (283.6)
     - 456.4 to 508.2
     - 1.1, 35.2
     - 88.1

The script prints all 25 classes. The latest and the earliest register at SS, and the latest port
register:

.. list-table:: Three branches by level, SS (FF in brackets), ps
   :header-rows: 1

   * - Level
     - Latest: ``u_record_buffer.fetch_read_bank[0]`` (ungated)
     - Earliest: ``u_writeback.beat_lane_pointer[94]``
     - Latest port register: ``u_axi_master.write_ready``
   * - trunk
     - 13 delay stages (12 BUFx2, 1 BUFx12) 352.1 (185.2), from the ``clk`` pin on, then
       3 BUFx12 87.7 (54.2)
     - 3 BUFx12 162.4 (102.6), the first 118 um from the pin (77.1)
     - the same 162.4 (102.6)
   * - root gate
     - none
     - ``u_gate_memory`` 50.4 (31.7), 62 um on
     - ``u_gate_memory`` 50.4 (31.7)
   * - below the root gate
     - none
     - 3 BUFx12 113.5 (68.3), ``u_writeback.u_beat_gate`` 41.0 (24.7), 2 BUFx12 60.8 (36.9)
     - 7 delay stages 142.8 (79.2), 4 BUFx12 118.5 (71.8)
   * - leaf
     - BUFx12_SL 35.5 (23.0), then ``clksplit_5`` (BUFx4f) 64.2 (49.1), 127 um away
     - BUFx4f 25.9 (14.3)
     - BUFx4f 29.7 (15.3)
   * - wire to the pin
     - 0.0
     - 0.7 (0.7)
     - 4.4 (4.5)
   * - in all
     - 539.5 (311.6)
     - 454.6 (279.2)
     - 508.2 (305.2)

.. list-table:: Clock tree cells of ``clk`` by level (distance is Manhattan, from the stage above)
   :header-rows: 1

   * - Level
     - Cells
     - Mean delay, SS (FF)
     - Mean distance (um)
   * - trunk buffers
     - 13 BUFx12
     - 38.5 (23.8)
     - 33.6
   * - delay chains
     - 66 BUFx2, 24 BUFx12
     - 25.0 (13.8)
     - 7.3
   * - root gates
     - 5 ICGx4
     - 40.4 (23.7)
     - 39.0
   * - bank gates
     - 8 ICGx8DC
     - 50.8 (25.6)
     - 21.2
   * - data gate
     - 1 ICGx4
     - 35.4 (21.2)
     - 37.5
   * - second-level gates
     - 53 ICGx4
     - 31.6 (17.4)
     - 11.2
   * - branch buffers
     - 317 BUFx12
     - 33.9 (20.3)
     - 17.3
   * - leaf buffers
     - 327 BUFx12, 358 BUFx6f, 405 BUFx4f, 2 BUFx12_SL
     - 39.9 (23.8)
     - 19.5

The ``clk`` pin sits at (136.0, 194.2) um on the north edge. The root gates lie 58 to 162 um from
it, but their enable registers were placed together near the west edge and hang on ungated
leaves, behind the ungated branch's 13 delay stages. Each enable register is clocked 111 to
306 ps after its gate, which the enable path must absorb in setup (the flow's estimate in
4_1_cts.log: ``540.92 source latency u_gate_memory.enable$_DFF_P_/CLK ^`` against ``-171.57
target latency u_gate_memory.u_icg/CLK ^``).

.. list-table:: Root gates and their enable registers, SS (FF in brackets)
   :header-rows: 1

   * - Gate
     - Placed at (um)
     - From the ``clk`` pin (um)
     - CLK arrival (ps)
     - Enable register at (um)
     - Register to gate (um)
     - Register's clock (ps)
   * - ``u_gate_memory``
     - 135.1, 137.2
     - 57.9
     - 173.0 (113.0)
     - 54.1, 111.5
     - 106.7
     - 479.2 (263.8)
   * - ``u_gate_fetch``
     - 109.8, 134.5
     - 85.9
     - 200.5 (126.7)
     - 52.5, 110.7
     - 81.1
     - 479.2 (263.9)
   * - ``u_gate_loader``
     - 53.4, 135.5
     - 141.2
     - 232.1 (145.2)
     - 53.6, 110.4
     - 25.3
     - 479.2 (263.8)
   * - ``u_gate_datapath``
     - 121.1, 69.7
     - 139.5
     - 275.3 (163.8)
     - 51.1, 108.0
     - 108.3
     - 482.7 (266.8)
   * - ``u_gate_bist``
     - 109.7, 58.9
     - 161.6
     - 367.6 (209.4)
     - 52.2, 106.4
     - 105.0
     - 478.5 (263.1)

The sequencer's data gate lies 167.1 um from the pin (CLK at 342.0 ps) and the bank gates 148.6
to 220.8 um (432.2 to 467.0 ps). Their enables come through logic, so the script names no
register for them.

Clock power
-----------

The table splits the clock power of the power-ratio own check's four windows (its VCD files from
rel-3, read again with ``6_final.spef`` and ``constraints/func.sdc`` at TT as
scripts/power_ratio.py reads them) and of sign-off's distribute window (sign-off's activity file,
extracted TT parasitics, port constraints and final database). A tree cell's figure holds the
switching power of the net it drives, so a leaf buffer's holds the registers' clock pin
capacitance. The registers' clock pins are an estimate: each register's power computed again with
every other pin held at its duty cycle, leaving the clock pin's internal power. Gate rows hold the
root gate and the second-level gates of the branch.

.. list-table:: ``clk`` power by part, TT (mW)
   :header-rows: 1

   * - Part
     - Idle
     - Full (partition phase)
     - Refetch-bound
     - Distribute window, VCD
     - Distribute window, sign-off
   * - trunk buffers and delay chains above the gates
     - 0.358
     - 0.358
     - 0.358
     - 0.358
     - 0.357
   * - ungated leaf buffers
     - 0.195
     - 0.195
     - 0.195
     - 0.195
     - 0.196
   * - ``u_gate_datapath`` gate, branch and leaf buffers
     - 0.001
     - 2.055
     - 0.001
     - 2.103
     - 2.101
   * - ``u_gate_fetch`` gates, branch and leaf buffers
     - 0.003
     - 0.003
     - 0.733
     - 0.003
     - 0.003
   * - ``u_gate_memory`` gates, branch and leaf buffers
     - 0.002
     - 0.471
     - 0.441
     - 0.385
     - 0.383
   * - ``u_gate_loader`` and ``u_gate_bist`` branches
     - 0.002
     - 0.002
     - 0.002
     - 0.002
     - 0.002
   * - sequencer's data gate branch
     - 0.000
     - 0.498
     - 0.000
     - 0.498
     - 0.507
   * - bank gates
     - 0.005
     - 0.061
     - 0.012
     - 0.132
     - 0.130
   * - ``clk`` tree cells in all
     - 0.568
     - 3.644
     - 1.743
     - 3.677
     - 3.680
   * - registers' clock pins, estimate
     - 0.225
     - 5.343
     - 1.380
     - 5.415
     - 5.348
   * - ``hclk`` tree cells
     - 0.045
     - 0.045
     - 0.045
     - 0.045
     - 0.045

The ``clk`` and ``hclk`` tree cells add up to the power report's clock group in every VCD window
(partition phase: 3.644 and 0.045 against ``Clock ... 3.689282e-03`` in the own check's log) and
to sign-off's 3.72 mW (3.725). In the sign-off window the sequential group reads 7.449 mW, as in
sign-off's report. The trunk, delay chains and ungated leaves draw 0.553 mW in every load, which is
97% of the tree's idle power. In the partition phase the datapath branch takes 56% of the tree
(2.055 of 3.644 mW), and its leaf buffers alone 1.661 mW. The registers' clock pins draw more than
the tree itself whenever the datapath or the fetch unit runs (5.343 mW against 3.644 in the
partition phase).

Commands
--------

All three ran from the repository's top folder, one at a time, at 4 threads. ``.../base`` is
rel-3's results folder, and ``.../power_ratio`` and ``.../signoff/strsort`` are its power-ratio and
sign-off outputs::

    CAUSES_DB=.../base/6_final.odb CAUSES_SPEF=.../base/6_final.spef CAUSES_HOLD_LAST=37512 \
      openroad -no_splash -threads 4 -exit scripts/clock_causes.tcl
    CAUSES_MODE=power CAUSES_DB=.../base/6_final.odb CAUSES_SPEF=.../base/6_final.spef \
      CAUSES_WINDOWS="idle .../power_ratio/idle.vcd partition .../power_ratio/partition.vcd partial .../power_ratio/partial.vcd distribute .../power_ratio/distribute.vcd" \
      openroad -no_splash -threads 4 -exit scripts/clock_causes.tcl
    CAUSES_MODE=power CAUSES_DB=.../signoff/strsort/layout/final.odb CAUSES_SPEF=.../signoff/strsort/parasitics/TT.spef \
      CAUSES_SDC=.../signoff/strsort/power/ports.sdc CAUSES_SDC_NS=1 CAUSES_WINDOWS="signoff .../signoff/strsort/activity/activity.tcl" \
      openroad -no_splash -threads 4 -exit scripts/clock_causes.tcl

The first took 10 min 40 s (about 7 min of it the hold paths, which ``CAUSES_PARTS=tree`` leaves
out), the second 5 min 18 s and the third 1 min 51 s. No bench was run again. Without
``CAUSES_SPEF`` or ``CAUSES_ESTIMATE=1`` the script stops with ``clock_causes: FAIL give
CAUSES_SPEF, or CAUSES_ESTIMATE=1 for a database without extracted parasitics``, and on rel-3's
placed database it stops with ``clock_causes: FAIL no hold buffers (hold*) in the database``.

Not measured
------------

- The clock tree stage's own view (4_cts.odb on estimated wires) was run only while the script was
  written, and none of its figures are quoted here. The hold buffers were placed against that
  view, so their endpoints' slacks then differed from the routed ones above.
- Hold paths were timed with the flow's constraints, not sign-off's functional and shift SDCs.
  The SI hops' worst derated slack of -0.8 ps at FF is the flow's view with its 10 ps repair margin
  left out, and sign-off read +4.1 ps on the same database.
- The credit for the common clock path is not in the derated differences. Each endpoint's
  slack holds it.
- Wire lengths are Manhattan distances between placed cells. Routed lengths were not read.
- The registers' clock pin power is an estimate of the clock pin's internal power. The macros'
  clock pins are in the macro power and are not split out, and the sign-off window's totals use
  the kit's fakeram views without sign-off's macro additions.
- ``hclk``'s tree was counted for power only.
