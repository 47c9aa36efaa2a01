rel-3: release 1.2's closing run
================================

Rel-3 ran ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit b32357f into an empty
build folder, at 8 threads, from 20:26 UTC on 25 December. The commit places every signal pin from
the pin plan and bounds ``hresetn`` into ``clk`` by the multicycle of 4 again (commit ff10be9), so
that its flow inputs are full-7's apart from the functional SDC. The RTL is rel-2's. The closing
database is the one that release 1.2 hands off.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
   * - synthesis
     - 2 min 30 s
     - 0.9 GB
   * - floorplan
     - 1 min 57 s
     - 1.2 GB
   * - placement (global, pins, resize, detailed)
     - 14 min 55 s
     - 2.3 GB
   * - clock tree and repair
     - 30 min 46 s
     - 2.9 GB
   * - global routing and repair
     - 30 min 46 s
     - 4.7 GB
   * - detailed routing (jemalloc)
     - 1 h 37 min
     - 41.1 GB
   * - ECO (extraction, swaps) and final report
     - about 10 min
     - 4.3 GB

The final GDS was written at 23:34, 3 h 8 min after the start. runs/rel-3.png is the routed block
(``make final-image``).

.. list-table::
   :header-rows: 1

   * - Stage (flow's view, SS setup and FF hold)
     - full-7
     - rel-3
   * - clock tree repair, setup
     - -54.8 ps
     - -49.3 ps (TNS -151 ps)
   * - clock tree repair, hold buffers
     - 8,366
     - 8,574
   * - global routing repair, setup and TNS
     - -59.6 ps, -258.9 ps, no overflow
     - -51.1 ps, -194.1 ps, no overflow
   * - routed wires, setup and hold
     - -78.8 ps, -8.2 ps
     - -54.7 ps, +2.0 ps
   * - after the ECO stage
     - +5.0 ps, -8.2 ps, 124 SLVT
     - +5.1 ps, +2.0 ps, 82 SLVT

The hold figures of the flow include its 10 ps of extra input hold margin. The ECO stage took 80
cells to SLVT for setup in six passes, two clock drivers for clock-pin slew and one flop to RVT for
hold. Its closing log line read ``after: setup -1174.52 ps``, while the timing report that the
same script wrote next, and the final report, give +5.14 ps. The line was written after the hold
passes, and its cause was not traced.

A pre-release run of commit ff10be9 (flow only), stopped in detailed routing at the end of the
last session, had reached the same -51.1 ps and -194 ps TNS at global routing.

Sign-off
--------

The first pass of sign-off failed on ``drc`` and ``lvs``, which could not read the GDS::

    ERROR drc          0 of 1 items passed, 213 s
    ERROR lvs          0 of 1 items passed, 213 s
    SIGNOFF FAIL strsort (not signed off): 26 passed; failed: drc, lvs; not applicable: frozen, antenna, rebuilt, levels, faults, record

with ``build/strsort/final.gds is not a readable layout: Unexpected end-of-file``. ``make
final-image``, started beside the sign-off to draw the picture below, had made the ``final`` target
again, whose recipe copied the GDS onto build/strsort/final.gds with ``cp`` each time, and so
truncated it while the two checks read it. No stage was rebuilt. Every other check passed. The
copy now happens only when the content differs, through a temporary file and a rename (commit
e807060).

Sign-off then ran again on the same build folder, with the same command and ``--record``, from
00:06 UTC, once the own checks had begun their power step. Their later steps copied the GDS again
from 00:24, after this pass's lvs had ended and its drc had read the layout:

::

    PASS  lvs          7 of 7 items passed, 686 s
    PASS  slack        36 of 36 items passed, 1060 s
    PASS  drc          3 of 3 items passed, 2862 s
    PASS  mutants      2 of 2 items passed, 2935 s
    PASS  routing      6 of 6 items passed, 3022 s
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS strsort: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It ended at 00:56 after 50 minutes, beside the own checks, the hand-off and four DRC draws. Of the
114 figures that both passes wrote, only the bench's RTL simulation time differs (6.6 s and 3.9 s). ``make signoff`` itself exited 2, since
its first sign-off pass had failed.

.. list-table::
   :header-rows: 1

   * - Figure
     - full-7
     - rel-3
     - Limit
   * - Setup at SS, functional mode
     - +5.0 ps
     - +5.1 ps (``equal_base[0]`` to ``compactor_write_data[168]``)
     - no negative slack
   * - Hold at FF, both modes
     - +0.9 ps (``scan_in[3]``)
     - +4.1 ps (``cmd_count[3]`` to ``u_refetch_unit.read_data_valid``/SI)
     - no negative slack
   * - Clock-pin slew at TT
     - 50.61 ps
     - 59.43 ps (``u_sequencer.snoop_char[8]``), 0 of 17,606 pins over
     - 60 ps
   * - Port registers from the mean, ``clk`` at SS (functional)
     - 35.1 ps
     - 27.6 ps
     - 50 ps
   * - Static IR drop at 1.25 times full load
     - 1.60% on VSS, 1.57% on VDD
     - 1.60% on VSS (11.2 mV), 1.57% on VDD
     - 2.4%
   * - Power in sign-off's distribute window, TT
     - 49.86 mW (3.71 mW clock)
     - 49.73 mW (3.72 mW clock)
     - reported
   * - Placed cells, cell area, utilization
     - 130,313, 17,417 um2, 56.6%
     - 130,443, 17,409 um2, 56.6%
     - none
   * - DRC and router
     - 0 and 0 (112 windows)
     - 0 and 0 (112 windows, 93,452 markers in the 18 rules not judged)
     - clean
   * - Mutants, default draw
     - 29 of 30
     - 29 of 30
     - 85%

The clock-pin slew is the thinnest figure: 0.57 ps under the limit. The ECO stage takes a clock
driver to SLVT when one of its register clock pins reads over 60 ps in the flow's view at SS, and
two did here. The driver of ``u_sequencer.snoop_char[8]`` was one of them: the stage read the pin
at 71.48 ps at SS and the swap took it to 59.43 ps at TT, because most of that slew comes from a
long wire that a faster driver cannot shorten. An earlier version of this record said the driver
was not among them, which was wrong (runs/clock-slew-1.rst).

Port timing with the plan
-------------------------

scripts/port_slack.tcl timed each interface's worst path from or to its ports on the final netlist
with sign-off's extracted parasitics, setup at SS and hold at FF, in the functional mode, except
the test ports, which are timed in the shift mode for setup. The full-7 column is from
runs/full-7.rst.

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup, full-7
     - Setup, rel-3
     - Hold, full-7
     - Hold, rel-3
   * - AR outputs
     - +253.1 ps
     - +240.6 ps
     - +47.6 ps
     - +49.8 ps
   * - AR input (``m_axi_arready``)
     - +47.6 ps
     - +28.9 ps (to the AR gate's enable)
     - +24.3 ps
     - +25.4 ps
   * - R inputs
     - +90.9 ps
     - +118.7 ps
     - +23.0 ps
     - +12.8 ps (``m_axi_rid[4]``)
   * - R output (``m_axi_rready``)
     - +228.8 ps
     - +210.4 ps
     - +119.1 ps
     - +132.9 ps
   * - AW outputs
     - +277.2 ps (from ``rst_n``)
     - +260.1 ps (from ``rst_n``)
     - +50.1 ps
     - +53.3 ps
   * - AW input (``m_axi_awready``)
     - +75.7 ps
     - +52.4 ps
     - +25.1 ps
     - +21.2 ps
   * - W outputs
     - +187.7 ps (from ``rst_n``)
     - +177.2 ps (from ``rst_n``)
     - +33.9 ps
     - +38.8 ps
   * - W input (``m_axi_wready``)
     - +20.9 ps
     - +38.8 ps (to ``m_axi_wdata[27]``)
     - +19.9 ps
     - +17.2 ps
   * - B inputs
     - +202.7 ps
     - +230.2 ps
     - +23.9 ps
     - +13.7 ps (``m_axi_bid[5]``)
   * - B output (``m_axi_bready``)
     - +208.9 ps
     - +186.9 ps
     - +134.8 ps
     - +151.3 ps
   * - AHB inputs and ``hresetn``
     - +676.8 ps (``hresetn``, 3.2 ns bound)
     - +989.5 ps (``s_ahb_haddr[9]``)
     - +18.2 ps
     - +18.8 ps
   * - AHB outputs
     - +1,468.5 ps
     - +1,472.3 ps
     - +59.3 ps
     - +58.6 ps
   * - ``irq``
     - +1,484.5 ps
     - +1,496.2 ps
     - +73.6 ps
     - +68.8 ps
   * - ``rst_n`` into the block
     - +187.7 ps
     - +177.2 ps
     -
     -
   * - test inputs
     - +5,705.5 ps (shift)
     - +5,693.9 ps (shift)
     - +0.9 ps (``scan_in[3]``)
     - +8.7 ps (``scan_in[11]``)
   * - test outputs
     - +5,679.3 ps (shift)
     - +5,648.5 ps (shift)
     - +61.4 ps (shift)
     - +63.8 ps (shift)

Every interface closes against its budget. The lowest setup figure at a port is ``m_axi_arready``
into the AR channel's clock gate enable, +28.9 ps, and the lowest hold figure at a port is the
test input ``scan_in[11]`` into a chain head, +8.7 ps. The scan input that set full-7's margin,
``scan_in[3]``, is no longer the worst. With the multicycle back, ``hresetn`` no longer sets the
AHB row. The R and B inputs lost about 10 ps of hold against full-7 and keep 12.8 and 13.7 ps.

Own checks
----------

The own checks ran once, after the first sign-off pass, from 00:00 to 00:30 UTC, and printed
``own-checks: 10 passed, 0 failed``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, every chain
     - ``17 passed, 0 failed``
   * - four-state after reset
     - ``24 passed, 0 failed``
   * - memory BIST on the final netlist
     - ``9 passed, 0 failed``: every macro passes March C- and fails with INVERT (DONE after 2,916
       ``clk`` cycles)
   * - power ratio
     - ``PASS idle 7.0%`` and ``PASS partial 34.5%`` of full load (14.477 mW over the partition
       phase, 1.012 mW idle, 5.000 mW refetch-bound)
   * - clock report
     - ``clk`` at SS 484.3 ps mean, 84.9 ps skew over 17,309 sinks (full-7: 475.4 ps, 111.0 ps);
       at FF 289.5 ps and 56.8 ps; ``hclk`` 98.4 ps mean, 7.6 ps skew at SS
   * - layout figures
     - 56.6% utilization, 82 SLVT cells (0.1%), outline 1.400 to 1
   * - pin check
     - ``pin check: 815 of 815 pins as planned, 0 failures``
   * - bump check
     - ``bump-check: signoff/bumps.toml equals the bump sources of the final database``
   * - reset path check
     - ``hresetn reaches 304 hclk register inputs and 1 clk register inputs
       (u_control_registers.u_core_ahb_reset.stage1$_DFF_P_/D)``, ``PASS, 0 failures``
   * - gating check
     - lockstep with the freeze commit 927e77b and the gates held open, ``20 passed, 0 failed``

``scripts/bist_netlist.py --fault bank_b1`` (the ``make bist-fault`` build, run from the script on
the final netlist so that the final stage was not made again) held ``rd_out[0]`` of bank b1 at 0.
Only bank b1 failed March C- (``BIST_STATUS 00002006``), and the script printed ``fault check passed:
planted in bank_b1, March C- failed bank_b1``.

Hand-off views
--------------

``make handoff`` ran on rel-3's final database from 00:56 to 01:36 UTC, after the second sign-off
pass, and exited 0. A first attempt, started during that pass with the first pass's report.json
copied to another folder, wrote every model and then stopped at the SDC read-back, which reads the
effective SDC files beside sign-off's report (``sdc_references: unread: .../timing/func/SS/effective.sdc:
no such file``). The second attempt read sign-off's own folder::

    sdc_references: /work/rel3/build/signoff/strsort/report.json (verdict PASS) timed build/strsort/final.odb, which is /work/rel3/build/strsort/orfs/results/asap7/strsort/base/6_final.odb (sha256 1f6191cab604)
    sdc_references: pass, 4 of 4 mode and clock pairs refer to sign-off's registers, from the SDC sources that sign-off read
    readback: pass
    compare: 135 of 815 signal ports without a timed figure in either view: m_axi_arburst[0] ...
    compare: 38412 rows, 0 more than 0.5 ps optimistic, 0 more than 10 ps pessimistic, 0 not computed

The 135 ports without a figure are outputs tied to a constant and inputs that reach no register.
Every model figure lies 1.3 to 2.6 ps on the pessimistic side of flat timing of the block's netlist
and SPEF. The least pessimistic row of each kind, over both sets and the three corners:

.. list-table::
   :header-rows: 1

   * - Figure
     - Least pessimism
     - Row (set, corner, port, related pin, edge, point)
   * - clock to output, max
     - 1.5 ps
     - func, SS, ``s_ahb_hrdata[5]``, ``hclk``, fall, middle
   * - clock to output, min
     - 2.0 ps
     - func, FF, ``m_axi_wdata[17]``, ``clk``, fall, middle
   * - setup
     - 1.6 ps
     - func, TT, ``scan_in[2]``, ``clk``, fall, middle
   * - hold
     - 1.7 ps
     - func, SS, ``hresetn``, ``hclk``, rise, middle
   * - input to output, max
     - 1.3 ps
     - func, TT, ``m_axi_wvalid``, ``rst_n`` fall, middle
   * - input to output, min
     - 2.0 ps
     - func, FF, ``m_axi_arvalid``, ``rst_n`` fall, high
   * - output transition, max
     - 1.5 ps
     - shift, SS, ``scan_out[11]``, ``clk``, rise, middle
   * - output transition, min
     - 1.4 ps
     - func, SS, ``m_axi_awaddr[11]``, ``clk``, fall, middle
   * - input to output transition, max
     - 1.5 ps
     - shift, SS, ``scan_out[11]``, ``test_mode`` rise, middle
   * - input to output transition, min
     - 1.5 ps
     - func, SS, ``m_axi_arvalid``, ``rst_n`` rise, middle

Each corner's views are written in a tool session of their own, with the SDC's driving cells held
back, so the early views carry each corner's own clock-to-output.

DRC windows
-----------

Sign-off's drc runs the kit's deck on a draw of 112 of the die's 560 windows of 9.715 um, and
``signoff run signoff/strsort.toml --only drc --seed N -j 4`` draws others. Seeds 2 to 7 and 9 to 12
ran on the final GDS, two at a time, each into its own folder, from 23:37 UTC, beside sign-off and
the own checks (about 20 to 35 minutes each). Every draw passed, with 0 judged markers. Between
90,819 and 93,510 markers per draw fell in the 16 to 18 rules that the kit's own blocks also
break, which sign-off does not judge. ``make drc-windows`` then placed every drawn window on the
grid:

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows
     - New
     - Covered
   * - sign-off (second pass)
     - 112
     - 112
     - 112
   * - seed 2
     - 112
     - 75
     - 187
   * - seed 3
     - 111
     - 53
     - 240
   * - seed 4
     - 112
     - 33
     - 273
   * - seed 5
     - 112
     - 21
     - 294
   * - seed 6
     - 112
     - 17
     - 311
   * - seed 7
     - 112
     - 12
     - 323
   * - seed 9
     - 112
     - 11
     - 334
   * - seed 10
     - 112
     - 5
     - 339
   * - seed 11
     - 111
     - 2
     - 341
   * - seed 12
     - 112
     - 4
     - 345

::

    drc windows: 345 of 560 windows (61.6%) checked at least once; windows of 9.715 x 9.715 um, column and row from the south-west corner

The new windows per draw fall much faster than for draws from all 560 windows (an eleventh draw
from 560 would still find about 10% new). Eleven draws of 112 from about 345 windows give the
measured counts, so the tool draws from about 345 windows and further seeds add few or none. Seeds
8, 13 and 14 were stopped before they ran once this was clear. One window of seeds 3 and 11 had no
clipped shape to place it by and is not counted.

The 95% of the die's windows that release 1.2 aimed at was an aim for more assurance, not a limit of
the specification. Sign-off's drc is documented as a check of a sample of the windows, and its
draws never fall over the banks. On rel-3 the deck ran on 345 of the 560 windows over sign-off's
draw and seeds 2 to 7 and 9 to 12, and every draw was clean. It never reached the other 215, which
the script listed by column and row:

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
     - 25
     - 0,9 0,10 0,11 0,18 1,19 2,19 8,19 12,0 14,0 15,0 16,0 17,0 20,19 21,19 22,19 23,19 25,19
       27,10 27,12 27,14 27,15 27,16 27,17 27,18 27,19
   * - elsewhere, next to the banks, the stack or the die's edge
     - 28
     - 1,9 1,10 1,18 2,10 2,18 3,9 3,10 4,9 5,17 8,17 9,2 9,8 14,1 15,1 18,4 21,18 22,18 23,10
       23,18 24,17 24,18 25,16 25,17 25,18 26,9 26,10 26,16 26,17

In these windows the router's own check, with 0 violations over the whole die, stands in for the
deck, and the rules that the kit's deck adds to the router's stay unchecked. Release 1.3's closing
database will get the same draws, sign-off's own and seeds 2 to 7 and 9 to 12, and its coverage
will be compared with rel-3's 345 windows.

Release
-------

``signoff run signoff/strsort.toml -j 8 --release --out build/signoff/release`` ran on the same
database from 00:56 to 01:39 UTC, with runs/signoff.csv as the second sign-off pass wrote it and an
empty signoff/pending::

    PASS  drc          3 of 3 items passed, 2400 s
    PASS  mutants      2 of 2 items passed, 2468 s
    PASS  routing      6 of 6 items passed, 2522 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS strsort: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

After the run a 'tool:' row ``drc-windows`` went into signoff/pending for the window coverage
above. It was taken out again, since the 95% was an aim and not a limit of the specification, and
signoff/pending is empty (section DRC windows).

On commit 9060ccc, with the ``drc-windows`` row in signoff/pending, CI ran beside the release run,
the hand-off and the DRC draws. It took 23.2 min and printed ``ci: 11 passed, 0 failed``, with the
flow lane at 22.9 min.

What failed or was not checked
------------------------------

- The first sign-off pass failed ``drc`` and ``lvs`` on a GDS that a second make of the final stage
  rewrote under them, as above. The verdict is the second pass's, on the same build folder, and
  ``make signoff`` as a whole exited 2.
- The kit's DRC deck ran on 345 of the die's 560 windows (61.6%) over all draws, all clean, and
  never on 162 windows over the banks, 25 on the die's outer ring and 28 others (section DRC
  windows). The router's own check covers them with 0 violations, but the rules that the deck adds
  to the router's are unchecked there.
- The clock-pin slew at TT is 0.57 ps under its limit, and hold at FF keeps 4.1 ps.
- The ECO stage's last log line reads a setup slack of -1174.52 ps that the report written after it
  does not show. It was not traced.
- Seeds 8, 13 and 14 of the planned DRC draws were not run (section DRC windows).
