tree-6 to tree-8: the ungated trunk, the memory branch's join and the datapath's tap
=====================================================================================

tree-4 (commit 43e72c5, runs/tree-1.rst) left the ungated registers and the sequencer's data gate
about 35 ps before the datapath, and the paths from the read aligner into the sequencer's
``equal_final`` and lane 0's pivot registers at -91.2 ps at the end of the clock tree stage and
-98.0 ps at global routing, against rel-3's -49.3 and -51.1 ps. tree-5 showed that three more
ungated repeaters reach the target only if the memory branch does not load the ungated tap's net.
These three trials took that up. Each started, like tree-1 to tree-5, from rel-3's placed
database (commit b32357f's stages 1 to 3, whose inputs are unchanged) and ran ``make grt`` at 8
threads (tree-7 at 6) from a copy of the working tree.

Two measures appear below. The matching's own (FLW-0911 and FLW-0923 in the stage's log) is the
late arrival at SS with the SDC's derates, as the stage times the tree. The stage-end table is
the late arrival without derates, on wires estimated from placement with the clock wires on M5,
from the scratch script of runs/tree-1.rst, and compares with that record's tables.

tree-6: a memory run of its own from the root
---------------------------------------------

The ungated trunk took three repeaters more than its length asks instead of one. The memory
branch left the root buffer's net through a split buffer beside the root and ran to the memory tap
with a repeater every 80 um, plus as many more as put the memory clock pins nearest 30 ps after the
registers' mean. Each count was built and timed:

.. list-table::
   :header-rows: 1

   * - Extra repeaters on the memory run
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - Memory clock pins after the registers' mean (ps)
     - -108.4
     - -91.8
     - -74.2
     - -55.9
     - -37.2
     - -18.1
     - +1.0

Each repeater adds about 18 ps, so the offset of 30 ps needed eight more than the run's length
asks: a delay chain in all but name, which the plan does not allow. The branch ended on six, 5.6 ps
after the registers once rebuilt. This join was dropped.

On the register side, the ungated register tap and the data gate came to 356.0 and 349.3 ps
against the target of 357.0 ps, where tree-4 left them at 319.0 and about 316 ps. But the
matching had put one pad in front of the datapath's tap, the largest unit (3,305 registers), and
took it from about 30 ps before the target to 365.3 ps. The stage ended at -74.4 ps (TNS -319.6
ps), 2,775 hold buffers, on the same path as before::

    Startpoint: u_read_aligner.pivot_depth[1]$_DFFE_PP_
    Endpoint: equal_final$_SDFFE_PP0P_
    clk_pad_5_clk_tap_datapath/Y (BUFx2_ASAP7_75t_L)      40.20  160.54  (launch clock)
    u_read_aligner.pivot_depth[1]$_DFFE_PP_/CLK                 362.48
    equal_final$_SDFFE_PP0P_/D                                 1321.37  (arrival)
    slack -74.42

A scratch script timed the worst path into and out of each of three register sets on that
database. The sets were found by name and missed every register whose name carries brackets, so
they cover part of each unit; the figures only show where the slack lies:

.. list-table::
   :header-rows: 1

   * - Registers
     - Worst setup into them
     - Worst setup from them
   * - Sequencer's data gate (749)
     - -74.4 ps (from ``u_read_aligner.pivot_depth[1]``)
     - +3.7 ps (``halt`` to the fetch unit's event gate enable)
   * - Datapath (part of 3,305)
     - +81.2 ps
     - +9.3 ps

The sequencer's data registers are close at both ends, so delaying their clock would only move
the miss. The datapath's registers have slack on the way in and none on the way out: they should
be early, not padded.

tree-7: the memory branch through a split buffer
------------------------------------------------

The memory branch now joins the ungated tree above its leaves through a split buffer beside the
driver of the chosen net, with a run of trunk repeaters from there to the memory tap, so that the
split buffer's input is the only load that the branch adds to a register net. The candidates are
ranked by the arrival at their driver, and the three nearest were built and timed:

.. list-table::
   :header-rows: 1

   * - Net
     - Memory clock pins after the registers' mean
   * - ``clk_tap_core_gates_1``
     - -10.5 ps
   * - ``clk_pad_1_clk_tap_core`` (kept)
     - +17.7 ps, +24.1 ps once rebuilt
   * - ``clk_tap_core_repeater_4``
     - -32.6 ps

The registers kept their arrivals (ungated tap 356.0 ps, data gate 349.3 ps). Setup at the stage's
end was -74.2 ps, as in tree-6, since the datapath's pad was still there, with 2,992 hold buffers.
Its first global route had no overflow (30.58% of demand, 1,330,394 um of wire); it was stopped in
the repair once tree-8 had its stage result. The stack came 34 ps before the banks (stack 348.8
ps, banks about 387 ps).

tree-8: the datapath's tap left early, the stack behind two buffers
-------------------------------------------------------------------

tree-8 is commit 03abe1a's flow. The datapath's register tap is left out of the matching, so it
keeps its natural arrival before the target, and the stack hangs behind two BUFx12 at a third and
two thirds of the way from the memory tap instead of one halfway.

.. list-table:: End of the clock tree stage (after its repair)
   :header-rows: 1

   * - Figure
     - rel-3
     - tree-4
     - tree-8
   * - ``clk`` mean arrival at SS (ps)
     - 499.8
     - 342.5
     - 337.8
   * - Spread at SS, earliest to latest register (ps)
     - 118.6
     - 90.4
     - 111.8
   * - Spread at FF (ps)
     - 59.6
     - 67.8
     - 90.5
   * - Datapath, ungated registers, sequencer's data gate, mean at SS (ps)
     - not read
     - 349.7, 313.8, 316.0
     - 326.2, 351.1, 332.9
   * - Memory clock pins against the registers' mean, SS and FF (ps)
     - +12.2, -7.7
     - +33.8, +30.1
     - +27.7, +26.6
   * - Scan hops across leaf nets
     - 11,293
     - 1,108
     - 1,108
   * - Hold buffers inserted
     - 8,574
     - 3,335
     - 3,384
   * - Setup WNS and TNS at SS (ps)
     - -49.3, -151.0
     - -91.2, -447.1
     - -51.2, -165.5
   * - Hold at FF (ps, flow's view, 10 ps margin)
     - +9.7
     - +6.0
     - +4.8
   * - Stage time
     - 30 min 46 s
     - 21 min 21 s
     - 20 min 16 s

The matching's own measure put the memory clock pins 29.3 ps after the registers (planned 30),
with the stack at 366.3 ps and the registers' mean at 354.1 ps: the stack is now 12 ps after the
registers instead of 10 ps before them, still about 19 ps before the banks.

Setup at the stage's end is back to rel-3's figure, on the paths into the sequencer's data gate. The spread at SS
is set by three registers that the far-pin split of the clock tree stage serves alone, 145, 115 and
93 um from their leaf's driver (``u_record_buffer.fetch_read_bank[2]`` at 422.1 ps,
``fetch_read_bank[0]`` at 401.1 ps, ``u_axi_master.write_addr[8]`` at 388.5 ps), and at the other
end by the BIST's registers (310.4 ps). The datapath now sits 11 ps before the mean by design. The
aims of 320 ps insertion and 50 ps spread are missed at this stage.

Global routing
--------------

tree-8 ran the stage to its end in 35 min 51 s, beside the closing run's first stages:

.. list-table:: End of global routing
   :header-rows: 1

   * - Figure
     - rel-3
     - tree-4
     - tree-8
   * - Overflow
     - 0
     - 0
     - 0
   * - Routed demand, all layers (first route)
     - 29.61%
     - 30.14%
     - 30.27%
   * - Wire length
     - 1,293,919 um
     - 1,312,729 um
     - 1,320,424 um
   * - Setup WNS and TNS at SS (ps)
     - -51.1, -194.1
     - -98.0, -797.0
     - -56.7, -215.5
   * - Hold at FF (ps, flow's view)
     - +10.0
     - not read
     - +9.9
   * - Hold buffers in the database
     - 9,059
     - 4,285
     - 3,753
   * - Standard cells (taps included), standard-cell area
     - 134,341, 17,523 um2
     - not read
     - 129,087, 17,148 um2

The stage's repair added 172 setup and 369 hold buffers, and left the same paths into the
sequencer's data gate as the worst (lane 0's pivot register at -56.7 ps). Setup is 5.6 ps worse
than rel-3's at this stage, where rel-3 went on to close with 80 SLVT swaps in the ECO stage, and
the wire is 2.0% longer. The hold buffers are 59% fewer than rel-3's. With no overflow and timing
this close to rel-3's, the closing run went on to detailed routing with this flow. rel-3's figures
in this table are from its stage metrics, which count the taps among the standard cells, and
differ from runs/tree-1.rst's table, which did not.
