tree-1 to tree-5: the clk tree by plan, to the clock tree stage and global routing
===================================================================================

Release 1.2's tree is the tree builder's own result below the ``clk`` pin, with the root gates
where the placer left them (58 to 162 um from the pin) and delay chains that pad every shallow
branch to the deepest gated one (runs/tree-causes-1.rst). The plan of the specification, section
Clock tree, replaces it: a root buffer and the five root gates at the pin, trunks with repeaters
to a register tap and gate taps per branch, the builder's leaves below each tap and lower gate,
matching of each unit by rehanging within its branch and at most two pads, and a memory branch
hung on the built tree. The scan chains are then ordered by leaf net (runs/scan-order-1.rst).

Every trial started from rel-3's placed database (commit b32357f's stages 1 to 3, whose inputs are
unchanged), so only the clock tree stage and what follows differ. The flow ran at 8 threads from a
copy of the working tree, with ``make cts`` or ``make grt``.

The arrivals below are the late arrival of the rising edge at every register clock pin (the nine
memory clock pins apart), on wires estimated from placement with the clock wires on M5 (as the
stage itself estimates them), without the SDC's derates, from a scratch script run on each stage's
database. rel-3's clock tree stage database is measured the same way. These are stage figures: sign-off reads the routed tree, where
rel-3 gave 484.3 ps and 84.9 ps against 499.8 ps and 118.6 ps here.

Attempts before the stage runs
------------------------------

Nine attempts built the tree and measured it without the repair that follows, each in about six
minutes. They decided the structure:

- With the tree builder given the tap nets, each root gate at the pin, and each lower gate below
  its branch's register tree, the gated units came 80 to 130 ps after the registers on the taps.
  Hanging the lower gates on gate taps beside the register taps took the spread from 189 to 153 ps.
- The tree builder moves every gate that roots a net of its list to the centre of that net's
  sinks, so a gate tap placed before the tree can end 60 um from its gate. The gate taps are now
  moved back to their gates after the tree.
- The harness first measured with the platform's clock wire estimate (51 ohm/um) instead of the
  stage's M5 estimate, which put every arrival 25 to 100 ps late. The figures here use M5.
- Rehanging a unit on a net by the arrival at the net's driver overshot by up to 60 ps, because the
  new wire was not counted. The arrival at the net's load nearest the unit is used instead, within
  30 um of it.
- Moving units both ways over three passes did not settle: the writeback queue gates went from 38
  to 75 ps late. Units now move only when early, in one pass.
- Three repeaters more on the ungated trunk instead of one brought the ungated register tap and the
  data gate to the target (359.8 and 359.5 ps against 358.1 ps, in the matching's own measure),
  which one repeater and two pads do not (tree-4 below). Splitting the ungated registers into taps
  of at most 60 um instead gave seven taps, three of them for two to six registers, between 318
  and 448 ps, and was dropped.

Stage runs
----------

tree-1 ran the tree without the scan order. tree-2 added the scan order and the 30 um reach.
tree-3 added one repeater on the ungated trunk, the memory offset of 30 ps and the stack below the
west half's buffer, after the plan's review (design review, cases T6 to T11). tree-4 left the
root gates' enable registers near the sequencer, hung the stack from the memory tap, and timed
every rehung unit again with a reach of 60 um. tree-4 is commit 43e72c5's flow.

.. list-table:: End of the clock tree stage (after its repair)
   :header-rows: 1

   * - Figure
     - rel-3
     - tree-1
     - tree-2
     - tree-3
     - tree-4
   * - ``clk`` mean arrival at SS (ps)
     - 499.8
     - 349.7
     - 343.7
     - 342.6
     - 342.5
   * - Spread at SS, earliest to latest register (ps)
     - 118.6
     - 110.9
     - 111.4
     - 97.1
     - 90.4
   * - Spread at FF (ps)
     - 59.6
     - 105.5
     - 76.7
     - 76.7
     - 67.8
   * - Memory clock pins against the registers' mean, SS and FF (ps)
     - +12.2, -7.7
     - -8.0, +7.3
     - -29.5, -6.8
     - +26.7, +26.1
     - +33.8, +30.1
   * - Scan hops across leaf nets
     - 11,293 (scan-order-1)
     - not ordered
     - 1,109
     - 1,109
     - 1,108
   * - Hold buffers inserted
     - 8,574
     - 12,194
     - 2,613
     - 3,293
     - 3,335
   * - Cells after the stage
     - 129,772
     - 133,346
     - 123,828
     - 124,501
     - 124,514
   * - Setup WNS and TNS at SS (ps)
     - -49.3, -151.0
     - -39.6, -113.8
     - -104.6, -553.1
     - -91.0, -443.5
     - -91.2, -447.1
   * - Hold at FF (ps, flow's view, 10 ps margin)
     - +9.7
     - +9.0
     - +9.3
     - +9.2
     - +6.0
   * - Stage time
     - 30 min 46 s
     - 19 min 45 s
     - 22 min 36 s
     - 21 min 30 s
     - 21 min 21 s

tree-4's standard cells take 16,957 um2 after the stage against rel-3's 17,344 um2, with 1,576 clock
drivers against 1,598.

tree-1 built the tree as planned, 150 ps earlier than rel-3's, but the chains still crossed leaves
at 11,259 hops, and with its spread at FF the repair inserted 12,194 hold buffers. Its R port
registers sat 64 to 77 ps after the mean: the matching had rehung the R gate on a gate tap 150 um
away, so a reach was added.

tree-2's scan order cut the hold buffers to 2,613. With a reach of 30 um no net lay near enough to
rehang the ungated register tap or the sequencer's data gate, and both stayed 45 to 55 ps early.
The paths from the datapath into the lanes' pivot registers and the sequencer's ``equal_final``,
which the specification keeps on the ungated clock, lost that much::

    Startpoint: u_read_aligner.pivot_length[42]$_DFFE_PP_ (clk_datapath, at 369.5 ps)
    Endpoint: equal_final$_SDFFE_PP0P_
    equal_final$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L) 1218.35 1322.93 -104.59 (VIOLATED)
    gen_lane[0].u_partition_lane.pivot[5]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L) 1220.67 1321.32 -100.66 (VIOLATED)

tree-3 gave the ungated trunk a repeater in place of the root gate it lacks, which moved it only
14 ps. The same paths stayed the worst (``equal_final`` at -91.0 ps). Its five enable registers,
moved beside their gates, hung on a long branch of the ungated tap, and its stack, hung below the
west half's buffer, came 54 ps after the banks.

tree-4 took the spread to 90.4 ps at SS, and put the memory clock pins 33.8 ps after the registers
at SS and 30.1 ps at FF against the planned 30 ps. The ungated unit still ends 40 ps early after
its move and two pads (``clk_tap_core: 2 pad buffers, 176 registers at 319.0 ps against 358.8
ps``), because no ungated net lies deeper than the data gate's tap: the ungated branch lacks the
root gate's stage, and the datapath-to-pivot paths stay at -91.2 ps. Hold at the stage's end is
+6.0 ps in the flow's view, under its 10 ps margin.

The aims are missed at this stage: an insertion of 342.5 ps against 320 ps, and 90.4 ps of spread
against 50 ps. The spread comes from the builder's trees below each unit (up to 50 ps inside the
writeback's write gate) and from the units that the matching cannot reach. The hold buffers are
down 61% from rel-3, which meets the aim of halving them, on the stage's estimate.

tree-5 tried the ungated trunk with three repeaters more instead of one, and the memory branch
placed by the arrival at each candidate's load nearest the memory tap. It was not committed.

.. list-table:: tree-5 against tree-4 at the end of the clock tree stage
   :header-rows: 1

   * - Figure
     - tree-4
     - tree-5
   * - ``clk`` mean and spread at SS (ps)
     - 342.5, 90.4
     - 342.2, 143.1
   * - Spread at FF (ps)
     - 67.8
     - 102.6
   * - Ungated registers, sequencer's data gate, datapath, mean at SS (ps)
     - 313.8, 316.0, 349.7
     - 382.4, 332.9, 348.0
   * - Memory clock pins after the registers' mean at SS (ps)
     - 33.8
     - 54.9
   * - Hold buffers inserted
     - 3,335
     - 3,461
   * - Setup WNS and TNS at SS (ps)
     - -91.2, -447.1
     - -74.2, -313.5

The extra repeaters gained 17 ps on the datapath-to-sequencer paths, but the memory branch, hung on
the ungated tap's pad net, loaded that net with its wire to the bank row and pushed the ungated
registers 40 ps past the mean after the matching had set them, and the data gate stayed 15 ps
early. The matching and the memory branch must be timed together before the ungated trunk can be
deepened.

tree-5's global routing stopped after the stage's first repair (61 buffers, 31 resized, a
legalization that moved one cell 27.3 um): the incremental route ended with ``[ERROR GRT-0116]
Global routing finished with congestion``, although the first route had no overflow (30.08% of
demand). Its congestion report lists 64 one-track overflows, most over the banks at y 35 um on read data
nets of banks a2 and b1, and one in the channel beside bank b2. Why the incremental route put them
there was not traced.

Global routing
--------------

tree-2 and tree-3 reached global routing without overflow and were stopped in its repair, which
was working on the same paths as at the clock tree stage (tree-2 at -109.6 ps). tree-4 ran the
stage to its end in 38 min 44 s:

.. list-table:: End of global routing
   :header-rows: 1

   * - Figure
     - rel-3
     - tree-4
   * - Overflow
     - 0
     - 0
   * - Routed demand, all layers
     - 29.61%
     - 30.14%
   * - Wire length
     - 1,291,777 um
     - 1,312,729 um
   * - Setup WNS and TNS at SS (ps)
     - -51.1, not read
     - -98.0, -797.0
   * - Hold buffers in the database
     - 9,059
     - 4,285
   * - Cells, standard-cell area
     - 130,443, 17,409 um2
     - 125,673, 17,064 um2

The hold buffers are down 53% from rel-3 at this stage. Setup is 47 ps worse than rel-3's on the
same datapath-to-sequencer paths as at the clock tree stage, and the wire is 1.6% longer. The
repair at this stage also left hold checks under its margin (``Unable to repair all hold checks
within margin``).

What was not run
----------------

No trial was routed in detail, because none reached global routing with timing nearly met. The
router's peak memory, the routed insertion and spread, the clock-pin slew at TT and sign-off's
figures for the new tree are therefore not known, and neither is the clock power. The aims of 320
ps insertion and 50 ps spread are missed at the clock tree stage. The closing run of release 1.3
has not been made.
