tree-trace-1: the memory clock branch and the late registers, estimate against extraction
==========================================================================================

On rel-5 (release 1.3, commit 326e661) the clock tree stage put the memory clock pins 14.5 ps after
the registers' mean at SS (``FLW-0923``, planned 15 ps), and the routed database put them 31 to 44
ps after it. This record traces the gap net by net, and names the registers that set the tree's
spread. Both come from scripts/clock_trace.tcl, which loads the two corners as the flow does, reads
constraints/func.sdc with its derates, and walks each memory clock pin, each register tap and each
late register back to the ``clk`` port. For every stage it gives the driver, the net's length, the
cell delay and the wire delay at SS and FF (late rising arrival, as the flow's matching reads it).
scripts/spef_nets.py gives each net's R and C from a SPEF.

The two views are rel-5's 4_cts.odb with the stage's own estimate (the platform's layer RC, clock
wires as M5, ``CLOCK_LAYERS=M5``, written out with ``estimate_parasitics -spef_file``) and rel-5's
6_final.odb with sign-off's SPEF of each corner::

    TRACE_DB=.../4_cts.odb TRACE_PARASITICS=placement CLOCK_LAYERS=M5 openroad -exit scripts/clock_trace.tcl
    TRACE_DB=.../6_final.odb TRACE_PARASITICS=<sign-off>/parasitics openroad -exit scripts/clock_trace.tcl

    registers: slow 17300 clock pins, mean 354.6 ps        (clock tree stage)
    registers: slow 17300 clock pins, mean 350.1 ps        (routed)

The registers' mean moved 4.5 ps earlier. The memory clock pins moved 17 to 26 ps later:

.. list-table::
   :header-rows: 1

   * - Memory clock pin
     - After the mean, SS, stage / routed
     - After the mean, FF, stage / routed
   * - bank a0
     - +18.3 / +36.5 ps
     - +19.5 / +29.7 ps
   * - bank a1
     - +14.6 / +32.4 ps
     - +15.7 / +25.6 ps
   * - bank a2
     - +15.2 / +36.3 ps
     - +16.2 / +29.4 ps
   * - bank a3
     - +18.4 / +44.0 ps
     - +19.8 / +37.5 ps
   * - bank b0
     - +16.8 / +37.0 ps
     - +18.4 / +30.8 ps
   * - bank b1
     - +12.4 / +31.3 ps
     - +13.8 / +25.0 ps
   * - bank b2
     - +14.2 / +35.2 ps
     - +15.3 / +28.7 ps
   * - bank b3
     - +17.9 / +38.7 ps
     - +19.2 / +32.2 ps
   * - stack
     - -3.2 / +9.4 ps
     - +9.1 / +15.9 ps

Net by net
----------

The memory branch and the trunk above it, on the path to bank a3 and to the stack. Lengths are the
pins' bounding box at the stage (the estimate's Steiner tree is about as long) and the routed length
by layer. Delays are at SS, the wire delay to the next stage of the path.

.. list-table::
   :header-rows: 1
   :widths: 22 13 23 11 9 11 11

   * - Net (driver)
     - Length, stage
     - Routed length (layers)
     - R (ohm)
     - C (fF)
     - Cell delay (ps)
     - Wire delay (ps)
   * - ``clk_root`` (BUFx16f)
     - 51.9 um
     - 52.8 um (M4 19.6, M5 32.6)
     - 1,466 / 1,424
     - 9.1 / 7.9
     - 28.7 / 27.9
     - 5.3 / 5.2
   * - ``clk_tap_core_repeater_1`` to ``_3``
     - 32 to 33 um each
     - 32 to 33 um (M4 1 to 32, M5 0 to 31)
     - 753 to 765 / 718 to 800
     - 5.6 to 5.7 / 5.2 to 5.5
     - 23.6 to 27.1 / 23.2 to 26.5
     - 3.7 to 3.8 / 3.8 to 4.3
   * - ``clk_tap_core_repeater_4`` (BUFx16f)
     - 44.0 um
     - 44.2 um (M4 4.9, M5 38.8)
     - 976 / 995
     - 7.5 / 9.5
     - 24.0 / 23.9
     - 5.5 / 8.0
   * - ``clk_tap_core_gates_1`` (BUFx16f)
     - 4.7 um
     - 4.8 um
     - 344 / 355
     - 0.8 / 1.0
     - 23.4 / 25.4
     - 0.3 / 0.2
   * - ``clk_memory_split`` (BUFx4f)
     - 57.3 um
     - 57.2 um (M4 17.6, M5 17.8, M6 21.8)
     - 1,232 / 1,069
     - 9.8 / 12.0
     - 30.6 / 32.2
     - 8.7 / 9.6
   * - ``clk_memory_tap`` (BUFx16f, to both halves and the stack)
     - 180.9 um
     - 212.4 um (M2 4.0, M4 91.0, M5 55.9, M6 60.5)
     - 3,755 / 4,295
     - 31.1 / 37.0
     - 39.0 / 40.2
     - 13.3 / 17.3
   * - ``clk_memory_west`` (BUFx12, four bank gates)
     - 75.2 um
     - 95.8 um (M4 47.2, M5 23.3, M6 24.2)
     - 1,768 / 2,004
     - 12.9 / 17.8
     - 50.2 / 53.6
     - 10.6 / 17.0
   * - ``clk_memory_east`` (BUFx12, four bank gates)
     - 74.1 um
     - 78.1 um (M4 70.2, M5 5.3)
     - 1,748 / 1,765
     - 12.7 / 15.4
     - 50.1 / 53.4
     - 10.1 / 11.6
   * - ``u_record_buffer.bank_a3.clk`` (ICGx8DC)
     - 4.3 um
     - 3.1 um
     - 166 / 104
     - 0.7 / 0.6
     - 37.8 / 40.0
     - 4.3 / 2.7
   * - ``clk_memory_stack_1`` (BUFx12)
     - 26.2 um
     - 25.8 um (M5 24.5)
     - 633 / 647
     - 4.5 / 3.9
     - 34.8 / 35.7
     - 2.2 / 2.3
   * - ``clk_memory_stack_2`` (BUFx12, to the stack)
     - 26.3 um
     - 26.2 um (M3 25.0)
     - 876 / 937
     - 4.6 / 3.8
     - 31.9 / 30.7
     - 21.2 / 22.8

Each cell is "stage / routed". The trunk down to the split buffer's input came out within 3 ps of
its estimate (178.6 ps against 181.4 ps at SS). Below it the three long nets of the branch grew:
the memory tap's net by 17% in length and 19% in C, the west half's by 27% and 38%, the east half's
by 21% in C. On bank a3's path the branch then lost 21.1 ps against the estimate (373.0 ps at the
macro's clock pin at the stage, 394.1 ps routed): 9.7 ps in the wires themselves and 8.4 ps in the
cells that drive the larger loads (split buffer +1.6, memory tap +1.2, west half +3.4, bank gate
+2.2), on top of 2.8 ps in the trunk.

Cause
-----

The clock tree stage estimates every non-leaf clock net as M5 in both directions, while global
routing had no layer range for clock nets. The router put the memory branch's horizontal runs
along the bank row on M4, between and around the banks, which block the layers up to M4: the
memory tap's net took 91 of its 212 um on M4, the east half 70 of 78 um. Those detours make the
extra length, and the extra length makes the extra C and delay. Elsewhere the router took M6 for
long runs, which is faster than the M5 estimate: the loader's trunk took 66 of its 110 um on M6,
and its tap came 11.2 ps earlier than estimated, which moved the loader's registers 13.2 ps against
the stage (next table). The estimate is therefore neither optimistic nor pessimistic as a whole,
but wrong by up to 25 ps in either direction per branch, depending on where the router went.

Leaf nets (those that drive register or macro clock pins) take the signal estimate and the signal
layers in OpenROAD (``isNonLeafClock``), and short leaves stayed close to their estimate. The
stack's last net, a leaf on M3, came within 1.6 ps.

Branch means (scripts/clock_report.tcl, without derates, at SS; the stage view with
``CLOCK_ESTIMATE=placement CLOCK_LAYERS=M5`` on rel-5's 4_cts.odb, the routed view on 6_final.odb
with sign-off's SPEF):

.. list-table::
   :header-rows: 1

   * - Branch
     - Stage (ps)
     - Routed (ps)
     - Routed minus stage (ps)
   * - ungated
     - 340.7
     - 341.9
     - +1.2
   * - ``clk_datapath``
     - 326.2
     - 324.5
     - -1.7
   * - ``clk_fetch``
     - 337.9
     - 332.6
     - -5.3
   * - ``clk_memory``
     - 344.1
     - 343.5
     - -0.6
   * - ``clk_bist``
     - 336.9
     - 335.0
     - -1.9
   * - ``clk_loader``
     - 343.8
     - 330.6
     - -13.2
   * - ``u_sequencer.data_clk``
     - 333.7
     - 341.6
     - +7.9
   * - bank gates
     - 353.0
     - 368.1
     - +15.1
   * - ``hclk``
     - 108.0
     - 98.0
     - -10.0

Late registers
--------------

In sign-off's tables at SS (``timing/func/SS/sta.tsv``, midway between early and late arrival) the
earliest register, ``u_mbist.stack_group_q[1]``, is clocked at 298.5 ps, and 21 registers come
later than 363.5 ps, the earliest plus 65 ps. Every one of them hangs behind one of the seven far-pin
splits of flow/cts_post.tcl (``FLW-0981``), which move the pins of a leaf net that lie more than 45
um from its driver to a split buffer beside the driver and a far buffer at the pins, for the clock
pin slew limit. The split buffer hangs on the leaf net itself, so the far pins get two more cell
stages and the long wire on top of the leaf's own arrival:

.. list-table::
   :header-rows: 1
   :widths: 14 30 28 14 14

   * - Split
     - Leaf net
     - Late registers (sign-off, SS)
     - Farthest pin
     - Far pins after the split buffer's input (routed, SS)
   * - ``clksplit_1``
     - ``clknet_leaf_10_u_writeback.u_write_gate.gated_clk``
     - ``u_axi_master.write_addr[8]`` (400.2 ps)
     - 61.5 um
     - 62.2 ps
   * - ``clksplit_2``
     - ``clknet_3_3__leaf_clk_tap_bist``
     - 11 BIST registers (370.5 to 371.0 ps): ``bist_fail``, ``bist_busy``, ``bist_done``, ...
     - 61.8 um
     - 80.5 to 81.2 ps
   * - ``clksplit_3``
     - ``clknet_3_2__leaf_clk_tap_bist``
     - none over the limit (all 9 pins moved)
     - 63.1 um
     - 75.7 to 76.0 ps
   * - ``clksplit_4``
     - ``clknet_3_1__leaf_clk_tap_bist``
     - 6 BIST registers (381.5 to 381.8 ps): ``u_mbist.element[0]``, ``u_mbist.bank_check``, ...
     - 65.2 um
     - 77.7 to 78.0 ps
   * - ``clksplit_5``
     - ``clknet_4_15__leaf_clk_tap_core``
     - ``u_record_buffer.fetch_read_bank[2]`` (423.9 ps)
     - 144.6 um
     - 99.2 ps
   * - ``clksplit_6``
     - ``clknet_4_9__leaf_clk_tap_core``
     - ``u_record_buffer.fetch_read_bank[0]`` (411.6 ps)
     - 115.3 um
     - 89.8 ps
   * - ``clksplit_7``
     - ``clknet_4_5__leaf_clk_tap_core``
     - ``u_record_buffer.fetch_read_bank[1]`` (395.6 ps)
     - 93.0 um
     - 70.5 ps

The three read bank registers of the record buffer belong to the ungated branch but stand beside the
banks, over 90 um from the core tap's registers. On ``fetch_read_bank[2]``'s path the split buffer
adds 33.4 ps, its 155 um wire (M4 to M7) 33.7 ps and the far buffer 32.1 ps at SS.

Fix
---

Both causes are fixed in the flow scripts (commit e41ad86):

- flow/grt_pre.tcl routes the non-leaf clock nets on M5 and M6 alone (``set_routing_layers -clock
  M5-M6``), and flow/cts_pre.tcl estimates them with M5's RC for vertical and M6's for horizontal
  wires (``set_wire_rc -clock -layers {M5 M6}``), so that the clock tree stage's figures are those of
  the layers the router uses. The banks block M1 to M4, so M6 is the horizontal layer that crosses
  them. No wire is widened or spaced, so the clock nets' capacitance changes only with their length.
  OpenROAD applies both the clock estimate and the clock layer range to non-leaf clock nets alone
  (``isNonLeafClock``); the leaves stay on the signal layers and estimate.
- flow/clock_balance.tcl moves each far-pin split buffer, before the matching, to a net above its
  leaf up to the leaf's nearest gate or tap, chosen by arrival, and trims early groups with weaker
  split buffers (specification, section Clock tree, Far pins and wires).

The new estimate changed the matching's starting point: the taps came 15 to 19 ps earlier against
the latest unit than on rel-5, and more units moved. Three runs from rel-5's placement (3_place.odb
of 326e661, copied) found and fixed the matching's weak points at the clock tree stage:

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Run
     - Scripts
     - Result at the clock tree stage
   * - tree-12
     - layer range and estimate, far groups timed one candidate at a time
     - twelve fetch entry gates rehung onto the fetch tap's net came 27 to 33 ps after the target
       and were kept, because they ended nearer the target than before; stopped during the stage's
       repair (worst setup -27.9 ps, total -10.1 ns)
   * - tree-13
     - moves that end more than 5 ps late taken back; far groups moved together by arrival
     - units from 318.3 to 392.2 ps against a target of 369.2 ps: pads put the sequencer's data gate
       and two loader rows 21 to 23 ps late; stopped during the stage's repair
   * - tree-14
     - pads that end more than 10 ps late taken out; a move put back is tried once more
     - units from 335.4 to 376.5 ps; memory clock pins 11.9 ps after the registers (planned 15);
       setup -9.1 ps, hold +8.6 ps and 3,192 hold buffers at the stage's end; routed (below)

In tree-14 the loader's sixteen row gates were rehung onto the loader tap's net, and the tap then
took two pads, which delayed the rows as well: the clock report puts the loader branch at 381.7 ps
without derates at the stage, 58 ps after the datapath. Two further runs at the clock tree stage,
from the same placement, tried to mend this and were stopped after the matching:

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Run
     - Change to tree-14's scripts
     - Result of the matching
   * - tree-15
     - a pad is also taken out where a unit rehung below the padded one ends more than 10 ps late
     - the rows kept their place, but the pads on the loader and core taps came out again, and those
       taps' registers stayed 70.0 and 58.3 ps early (units from 299.4 to 381.8 ps)
   * - tree-16
     - tree-15, with the register taps matched before the gates
     - worse: the fetch tap ended 47.2 ps late with two pads, and the item slot gates, put back
       after moves that came 119 to 122 ps late, 97 ps early (units from 272.0 to 416.4 ps)

Neither is better than tree-14, so the flow keeps tree-14's matching (commit e41ad86), and the late
loader rows stay an open item: a pad on a register tap delays every gate that the matching hung
below it, and no rule tried here weighs the two.

tree-14 routed
--------------

.. image:: tree-14-units.png
   :width: 420

The picture is tree-14's routed block by unit (``make final-image`` in tree-14's checkout). tree-14
was routed and finished with the flow's own stages (``make final`` in a copy of the
checkout with tree-14's scripts): global routing without overflow, detailed routing to 0
violations in 1 h 49 min with a peak of 39.92 GB (rel-5: 1 h 56 min, 40.76 GB), and the ECO stage
with the fast corner first::

    before: setup -19.28 ps, hold -5.98 ps, cells by threshold R 99565 L 25367 SL 0
    after: setup 5.32 ps, hold -1.92 ps, cells by threshold R 99632 L 25269 SL 31
    [INFO FLW-0977] PASS 0 of 17606 register clock pins over 55.0 ps at TT, worst 47.66 ps at cmd_src_addr[7]$_SDFFE_PP0P_/CLK

The layer range holds the memory branch's length to its estimate: the memory tap's net is 181.8 um
routed against 180.9 um, 117 um of it on M6, and the halves 77.5 and 78.2 um against 75.2 and 74.1.
The memory clock pins still came later than the stage's estimate, with the SDC's derates against the
registers' mean (scripts/clock_trace.tcl with the ECO stage's extraction, which equals sign-off's):

.. list-table::
   :header-rows: 1

   * - Figure
     - Clock tree stage
     - Global routing
     - Routed
   * - registers' mean, SS
     - 364.9 ps
     - 378.9 ps
     - 360.9 ps
   * - bank clock pins after the mean, SS
     - +11.0 to +15.2 ps
     - +8.5 to +15.9 ps
     - +30.2 to +38.0 ps
   * - bank clock pins after the mean, FF
     - +9.0 to +13.0 ps
     - +6.5 to +14.0 ps
     - +18.5 to +26.2 ps
   * - stack clock pin after the mean, SS / FF
     - +0.4 / +9.3 ps
     - -2.5 / +7.2 ps
     - +14.0 / +15.0 ps

The lengths now agree, but the extracted resistance and capacitance per micrometre do not: the
memory tap's net has 3,014 ohm and 38.0 fF routed against 2,599 ohm and 31.8 fF in the estimate,
and its wire delay to the west half is 15.8 ps against 9.7 ps. A fit over the 29 traced clock nets
that lie at least 93% on M5 and M6 gives 24.5 ohm/um on M5 and 17.2 ohm/um on M6 in sign-off's
extraction, against the platform's 19.3 and 11.9 ohm/um in the estimate, with the capacitance near
the platform's figure on average but up to 30% above it on single nets. Bank a0's clock pin came
at 398.9 ps at SS, 16 ps later than at the stage, of which 6.1 ps is the memory tap's wire, 3.7 ps
the west half's cell and 2.4 ps its wire.

The fitted resistance does not explain the offset, though. tree-14's 4_cts.odb estimated again with
it (``CLOCK_RC="0.0172 0.176 0.0245 0.172"``, and once more with the memory tap's 0.209 fF/um on M6)
moves the registers' mean to 371.4 ps (380.2 ps) and keeps the bank clock pins +8.8 to +14.4 ps
(+10.4 to +16.3 ps) after it, since the trunks slow down as much as the branch. Routed, the
registers' mean is 10 ps earlier than that estimate and the bank pins 10 ps later, so the remaining
20 ps lie in how the registers' leaves and the memory branch route, not in one resistance figure,
and were not traced further in this run. Global routing's estimate saw the memory clock as early as
the clock tree stage did, so the hold repair of both stages worked against a memory clock about 20
ps earlier than the routed one, and the ECO stage then read hold +1.22 ps from
``fetch_wr_record[126]`` into bank a0 (all RVT, so no swap could help). The memory offset's aim and
the release's hold stopper (+6.0 ps) are both missed on tree-14.

Branch means without derates (scripts/clock_report.tcl at SS):

.. list-table::
   :header-rows: 1

   * - Branch
     - Stage (ps)
     - Routed (ps)
     - Routed minus stage (ps)
   * - ungated
     - 346.7
     - 350.6
     - +3.9
   * - ``clk_datapath``
     - 323.8
     - 324.3
     - +0.5
   * - ``clk_fetch``
     - 341.8
     - 335.7
     - -6.1
   * - ``clk_memory``
     - 348.6
     - 349.4
     - +0.8
   * - ``clk_bist``
     - 319.8
     - 324.3
     - +4.5
   * - ``clk_loader``
     - 381.7
     - 369.7
     - -12.0
   * - ``u_sequencer.data_clk``
     - 374.1
     - 378.2
     - +4.1
   * - bank gates
     - 360.4
     - 375.9
     - +15.5
   * - ``hclk``
     - 107.5
     - 98.3
     - -9.2

Five of the eight ``clk`` branches now lie within 5 ps of the stage's figure (rel-5: four). The
loader's trunk and the bank gates, both long M6 runs, and ``hclk``, which the tree builder routes
alone, still miss it. ``clk``'s spread in the clock report fell from 127.9 ps (rel-5) to 90.6 ps,
from 302.7 to 393.4 ps: the far groups no longer set it; the loader's row gates and the sequencer's
data gate, late after the matching, do.

Sign-off on tree-14
-------------------

``signoff run signoff/strsort.toml -j 8`` on tree-14's final database, with the bench of commit
b20133b copied in (a development run, not a release): ``SIGNOFF FAIL strsort (not signed off): 28
passed; failed: record``. The one failure is runs/signoff.csv's wire length, recorded from rel-5:
``wire_length_um 1.0982e+06, recorded as 1.0739e+06 (within 2.15e+04)``, 2.3% more, which the M5
and M6 range for the clock nets costs (M5 134,360 um against 126,137, M4 308,168 against 303,173).
Gate simulation passes all twelve runs on the synthesized and the final netlist from three random
starts and all ones (24 of 24 items).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - rel-5
     - tree-14
   * - setup at SS, hold at FF (func)
     - +5.58 ps, +6.04 ps
     - +5.32 ps, +1.22 ps (``fetch_wr_record[126]`` into bank a0)
   * - worst register clock-pin slew at TT
     - 52.64 ps
     - 47.66 ps
   * - ``clk`` insertion, mean at SS / TT / FF
     - 325.0 / 242.1 / 196.1 ps
     - 334.1 / 251.8 / 206.3 ps
   * - earliest to latest register at SS
     - 125.4 ps (298.5 to 423.9)
     - 90.2 ps (293.7 to 383.9)
   * - registers later than the earliest plus 65 ps at SS
     - 21, all behind far-pin splits
     - 3,186: 2,002 of the loader's buffer, the writeback's response counts and queues, the
       sequencer's stack and descriptor registers
   * - port registers from the mean (``clk``, SS)
     - 35.6 ps
     - 39.5 ps
   * - total power in sign-off's window, clock share
     - 49.88 mW, 3.67 mW
     - 49.91 mW, 3.65 mW
   * - placed cells, cell area
     - 124,885, 17,010 um2
     - 125,062, 17,038 um2

The far registers came in, but the matching now leaves whole units late (the loader's rows behind
the padded tap, the writeback's and sequencer's gated units), so the count over the limit rose from
21 to 3,186 while the spread fell. The hold into bank a0 would stop a release. The power-ratio own
check was started on tree-14 and had not finished when this record was written.

Still open
----------

- The memory offset's remaining 20 ps after routing: the layer range removed the detours, and the
  fitted resistance per layer moves registers and memory pins alike, so the cause lies in the
  leaves' and the branch's routes and was not found. Until it is, the flow's hold repair sees the
  memory clock too early.
- The matching's rehung gates below a padded tap (tree-14 to tree-16).
- The insertion: 343.7 ps mean without derates against rel-5's 333.5 ps.
