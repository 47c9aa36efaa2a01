strsort integration
===================

strsort is the string sort engine of the Batangas-SRT accelerator, which places 16 of them. Each is
one hard block, laid out flat in ASAP7 with nine SRAM macros, with an AXI4 master on ``clk``
(1.0 GHz) towards host memory and an AHB-Lite slave with a level interrupt on ``hclk`` (250 MHz)
for its registers. The ports, registers and programming sequence are given in the strsort
interface document, and the function, resets and clocking in the strsort specification.

The measured figures below come from rel-5, the closing run of release 1.3, and, where later
releases changed them, from rel-6, the closing run of release 1.4, and from rel-8, the closing run
of release 1.5, or rel-8r, its rebuild from the same commit: each built from a clean checkout into
an empty build folder through GDS, with the whole sign-off in both modes and the project's own
checks, and rel-5, rel-6 and rel-8 with the hand-off views of their final databases (rel-5: commit
326e661; rel-6: commit e503d84; rel-8 and rel-8r: commit 0eecd10). Rel-8r's layout repeats rel-8's
in every figure that rel-8 recorded, and it gives the clock figures that rel-8's record lacks.
Release 1.5 changed the RTL (the handshakes' held data), the functional SDC (the reset and
event-toggle bounds), the bench and the flow, not the pin plan. Figures of rel-3, the closing run
of release 1.2 (commit b32357f), stand beside them where a top built on release 1.2 must change.
Each figure names its run.

Outline
-------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - rel-5
   * - Die
     - 272.033 x 194.303 um (52,857 um2), 1.400 wide to 1 tall
   * - Core
     - 267.948 x 190.080 um (50,932 um2), from (2.052, 2.160) to (270.000, 192.240) um in die
       coordinates
   * - Standard cells
     - 124,885 cells, 17,010 um2 (55.8% of the core with the macros), of which 75 are SLVT
   * - Macros
     - 11,304 um2. Eight fakeram_256x128 banks in one row along the south edge and the
       fakeram_32x46 stack at the centre of that edge, each with a 2 um halo inside the block.
   * - Routing layers
     - Signals on M1 to M7. M8 and M9 carry the supply grid only.

The die limit in the specification is 53,000 um2, and the outline does not grow to relieve routing.
Rows start about 2 um inside the die edge on every side. The pins stand on the die edge itself.

Pins
----

Every signal pin stands where the pin plan (flow/pin_plan.toml) puts it, and the flow leaves the
pin placer nothing to move. Each AXI channel and the AHB, interrupt, reset and test groups form one
run of pins in bit order, on the routing tracks of their layer (M5 on the north edge, M4 on the west
edge). The positions stay fixed in later releases unless a release note says otherwise. ``make
pin-check`` compares the placed pins with the plan in CI and in every sign-off run and fails on a pin
that has moved, and on a die of another size than the 272.033 x 194.303 um that the plan was made
for.

Each pin is 0.024 um wide and reaches 0.084 um into the die from its edge, except ``clk``, which
reaches 0.24 um. The table gives each run's first and last pin, measured where the pin's centre line
meets the die edge: x from the die's west edge for north pins, y from its south edge for west
pins. doc/pins.csv lists every pin the same way. Both are generated from the plan by ``make
pin-table``.

.. include:: pin_table.rst

``clk`` enters at x 135.996 um, above its clock root, and the nearest other pins stand 6.720 um west
(``m_axi_arready``) and 4.032 um east (``m_axi_awid[0]``) of it. The south and east edges carry no
signal pin, and the west pins stay above the bank row, whose obstructions cover M1 to M4.

.. list-table::
   :header-rows: 1
   :widths: 10 8 44 10

   * - Edge
     - Layer
     - Ports
     - Pins
   * - North
     - M5
     - ``m_axi_*``, ``rst_n``, ``clk``
     - 692
   * - West
     - M4
     - ``s_ahb_*``, ``irq``, ``hclk``, ``hresetn``, ``test_mode``, ``scan_en``, ``scan_in``,
       ``scan_out``
     - 123
   * - Top
     - M9
     - ``VDD``, ``VSS``
     - 2

Supply
------

VDD and VSS are one mesh from the M1 and M2 rails up to M9, with no separate domain and no power
switch.

.. list-table::
   :header-rows: 1
   :widths: 10 12 10 14 54

   * - Layer
     - Direction
     - Width
     - Pitch, one net
     - Use
   * - M8
     - horizontal
     - 1.6 um
     - 8 um
     - Mesh under M9, inside the block. VDD at y = 9.36 + 8k um (k = 0 to 22) and VSS at
       y = 6.16 + 8k um (k = 0 to 23).
   * - M9
     - vertical
     - 1.6 um
     - 8 um
     - The block's supply pins, from y 2.151 to 192.249 um. VDD centred at x = 9.252 + 8k um
       (k = 0 to 32) and VSS at x = 6.052 + 8k um (k = 0 to 32).

In the abstract the supply pins carry the M8 straps as well as the M9 straps, and neither layer
carries an obstruction.

The chip's bumps land on the M9 pins. The block assumes bumps on a 50 um pitch in 6 columns and
4 rows, with VDD and VSS in a checkerboard and VDD at the lower left, centred on the die. A bump of
either net has a 16 um pad that covers two M9 straps of its own net. Sign-off's drop sources
(signoff/bumps.toml) are generated from the final database's die and straps by scripts/bumps.py,
and ``make bump-check`` fails where the committed file differs from what the generator gives.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bump
     - Centre (die coordinates)
   * - Columns
     - x = 11.017 + 50i um, i = 0 to 5
   * - Rows
     - y = 22.151 + 50j um, j = 0 to 3
   * - VDD
     - i + j even (12 bumps)
   * - VSS
     - i + j odd (12 bumps)

The specification allows 3% static drop per rail at 1.25 times full-load power, which is 2.4% at the
measured full load. Since the bumps sit over the block, the whole allowance belongs to the block's
own grid, and sign-off solves the drop from ideal sources at the bump sites. The drop from the
bumps outwards (bumps, package and chip grid) is not included.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off, TT, 0.7 V)
     - rel-8r (rel-5)
     - Limit
   * - Static drop, VSS
     - 1.59% (11.2 mV) (rel-5: 1.60%)
     - 2.4%
   * - Static drop, VDD
     - 1.57% (11.0 mV) (rel-5: 1.57%)
     - 2.4%
   * - Worst node, both rails
     - the stack macro, at (135.988, 7.584) um
     -
   * - Power in the drop window
     - 50.06 mW, of which 31.62 mW macros and 3.58 mW clock (rel-5: 49.88, 31.49 and 3.67 mW)
     -

The drop window is the first partition pass's distribute sweep of the throughput workload, where all
eight banks are active. The macro power is an estimate from typical-only views, and the stack is
counted at 2.8 mW against the 1 mW of the specification, so the drop at the stack reads high.
A bump pattern other than the one above invalidates the drop figures.

Power
-----

The table gives the block's power at TT in the loads of the specification, from
scripts/power_ratio.py (``make power-ratio``) on rel-8r's final netlist and extracted parasitics
(release 1.5's layout; rel-5's figures, for release 1.3, differ by at most 0.11 mW a window).
Every window comes from the bench's ``+test=workload`` run, and the engine's state in it was
confirmed by the power-ratio check. Memory power is taken from the kit's typical-only views and is
an estimate.

.. list-table::
   :header-rows: 1
   :widths: 16 18 30 9 9 9 9

   * - Load
     - Bench test and window (ns)
     - How the window was found
     - Standard cells (mW)
     - Memory, estimate (mW)
     - Total (mW)
     - Standard cells against full load (limit)
   * - Idle
     - before ``workload_random``, 47 to 2046
     - 500 ``hclk`` cycles after reset, before START. The sequencer is idle with its data gate
       off, and every root and bank gate is off.
     - 0.876
     - 9.290
     - 10.166
     - 6.0% (15%)
   * - Full (partition phase)
     - ``workload_random``, 7089 to 16206
     - Last R beat of the load to the rise of ``irq``. Every pass lies inside it, and no state
       other than ``LOAD``, ``PASS``, ``FINISH`` and ``IDLE`` is seen.
     - 14.490
     - 18.149
     - 32.639
     - reference
   * - Distribute sweep, 160 cycles
     - ``workload_random``, 7409 to 7569
     - 320 to 480 ``clk`` cycles after the last R beat of the load, in the first distribute sweep,
       with all eight banks accessed
     - 18.381
     - 30.726
     - 49.107
     - 126.9% (no limit)
   * - Refetch-bound
     - ``workload_refetch``, 37319 to 38169
     - Longest stretch of string reads in flight after the load. The engine is in ``REFETCH``,
       with the datapath and loader gates off and the fetch and memory gates on.
     - 4.759
     - 10.283
     - 15.042
     - 32.8% (45%)

The distribute sweep is sign-off's power and drop window (see Supply), for which sign-off's own
power analysis gives 50.06 mW (rel-8r; rel-5: 49.88 mW).

Clocks
------

``clk`` and ``hclk`` are asynchronous to each other, and every crossing between them ends in a
synchronizer or a handshake inside the block. The chip need not balance one against the other.

.. list-table::
   :header-rows: 1
   :widths: 10 14 16 20 20 20

   * - Clock
     - Period
     - Pin
     - Insertion, mean (min to max), SS
     - TT
     - FF
   * - ``clk``
     - 1.0 ns
     - North, M5, centre
     - rel-8r: 296.0 ps (268.8 to 345.2); rel-6: 334.1 ps (293.8 to 384.1)
     - rel-8r: 220.4 ps (196.8 to 259.3); rel-6: 251.8 ps (214.6 to 293.3)
     - rel-8r: 178.1 ps (155.3 to 212.1); rel-6: 206.3 ps (169.3 to 242.3)
   * - ``hclk``
     - 4.0 ns
     - West, M4
     - rel-8r: 98.0 ps (93.9 to 99.1); rel-6: 95.7 ps (91.3 to 97.2)
     - rel-8r: 71.9 ps (68.8 to 73.1); rel-6: 70.3 ps (67.1 to 71.7)
     - rel-8r: 57.0 ps (54.4 to 58.2); rel-6: 55.7 ps (53.1 to 57.1)

Insertion is the clock arrival at the register clock pins (17,300 on ``clk``, 306 on ``hclk``),
midway between early and late, on the extracted wires, from sign-off's timing tables. rel-8r is
the rebuild of release 1.5 from its commit, whose layout repeats that of its closing run rel-8 in
every figure that rel-8 recorded; rel-6 is the closing run of release 1.4. The skew within the
block is thus 76.4 ps on ``clk`` at SS (62.6 ps at TT, 56.8 ps at FF) and at most 5.3 ps on
``hclk`` (rel-8r; rel-6: 90.3, 78.7, 73.1 and 5.9 ps). On ``clk``, 17,260 of the 17,300 registers
arrive within 65 ps of the earliest at SS; the latest are the memory BIST's registers and the
write compactor's class counts, up to 345.2 ps (rel-6: registers of the pointer loader, the
writeback and the sequencer, up to 384.1 ps).
The project's clock report, which drops the derates and also counts the nine memories' clock pins,
gives 304.0 ps mean and 75.2 ps spread on ``clk`` at SS, and 182.4 ps and 56.8 ps at FF (rel-8r;
rel-5: 333.5, 127.9, 200.6 and 98.6 ps). The specification's section Clock tree gives the tree's
plan and its figures. The insertion takes nothing from the port budgets, which count from the mean
arrival.

Release 1.3 moved the block's ``clk`` registers earlier against its ``clk`` pin, release 1.4 moved
them a little later again, and release 1.5 moves them earlier:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - ``clk`` insertion, mean
     - SS
     - TT
     - FF
   * - Release 1.2 (rel-3)
     - 476.6 ps
     - 354.7 ps
     - 285.4 ps
   * - Release 1.3 (rel-5)
     - 325.0 ps
     - 242.1 ps
     - 196.1 ps
   * - Release 1.4 (rel-6)
     - 334.1 ps
     - 251.8 ps
     - 206.3 ps
   * - Release 1.5 (rel-8r)
     - 296.0 ps
     - 220.4 ps
     - 178.1 ps
   * - Change from 1.2 to 1.3
     - 151.6 ps earlier
     - 112.6 ps earlier
     - 89.3 ps earlier
   * - Change from 1.3 to 1.4
     - 9.1 ps later
     - 9.7 ps later
     - 10.2 ps later
   * - Change from 1.4 to 1.5
     - 38.1 ps earlier
     - 31.4 ps earlier
     - 28.2 ps earlier

A top that balanced its clock on release 1.3, so that the partner registers of the block's ports
are clocked 325.0 ps (SS) after the edge at the block's ``clk`` pin, must take those partners'
clock later by the change at each corner, or advance the edge at the block's pin by it. Left as it
was, each path from the top into the block loses the change of hold (10.2 ps at FF) and each path
from the block into the top loses it of setup (9.1 ps at SS). Unlike the change from 1.2 to 1.3,
this one does not shrink with the corner's delays: it is larger at FF than at SS, since the tree
changed in structure (upper nets on M5 and M6, far registers hung higher), not only in scale. A delay sized on the SS figure alone and scaled with the
insertion (1.62 from SS to FF) would give about 5.6 ps at FF, 4.6 ps short, so the balance is taken
again at each corner from the release 1.4 views, whose ``clock_tree`` figures carry the new
insertion. A top balanced on release 1.2 takes the sum of both changes (142.5 ps earlier at SS,
79.1 ps earlier at FF). ``hclk`` was unchanged within 0.4 ps.

A top balanced on release 1.4 takes the partners' clock earlier by the change from 1.4 to 1.5 at
each corner (38.1 ps at SS, 28.2 ps at FF), or delays the edge at the block's pin by it. Left as it
was, each path from the top into the block loses that change of setup (38.1 ps at SS) and each
path from the block into the top loses it of hold (28.2 ps at FF). Release 1.5's netlist, die and
clock tree stage differ from release 1.4's, and which of them moved the insertion was not traced;
the change is taken at each corner from the release 1.5 views. ``hclk`` moves 2.3 ps later at SS and 1.3 ps later at FF.

The registers on port paths are held within 50 ps of the mean on ``clk`` and 200 ps on ``hclk``.
In rel-8r the worst stood 19.2 ps from the mean on ``clk`` and 4.1 ps on ``hclk`` (functional mode,
SS; rel-6: 39.8 and 4.3 ps; rel-5: 35.6 and 4.8 ps). Clock-pin slew at TT is limited to 60 ps, and
the worst register clock pin reads 46.96 ps in rel-8r (rel-6: 48.30 ps; rel-5: 52.64 ps).

Inside the block both clocks are timed with a setup uncertainty of 30 ps on ``clk`` and 120 ps on
``hclk``, a hold uncertainty of 8 ps on both, 5% on-chip variation on cells and nets, and 10% more
on the macros, whose views are typical only. Jitter and skew at the block's clock pins beyond these
margins are not covered. Setup is closed at SS (0.63 V, 100 C) and hold at FF.

Port timing
-----------

Every port budget counts from the mean clock arrival at the block's registers, not from the clock
pin. At the chip level the block's registers are therefore taken as clocked one insertion delay
(see Clocks) after the edge at its clock pin, and the partner's clock is balanced against that.

.. list-table::
   :header-rows: 1
   :widths: 26 18 20 24 12

   * - Ports
     - Clock
     - Outside, max and min
     - Inside the block
     - Load
   * - ``m_axi_*`` inputs
     - ``clk``
     - 450 ps, 0 ps
     - 520 ps
     -
   * - ``m_axi_*`` outputs
     - ``clk``
     - 450 ps, 0 ps
     - 520 ps
     - 3 fF
   * - ``s_ahb_*`` inputs, ``hresetn``
     - ``hclk``
     - 2,200 ps, 0 ps
     - 1,680 ps
     -
   * - ``s_ahb_*`` outputs, ``irq``
     - ``hclk``
     - 2,200 ps, 0 ps
     - 1,680 ps
     - 10 fF
   * - ``test_mode``, ``scan_en``
     - both
     - 4,000 ps, 0 ps
     - 5,880 ps in shift
     -
   * - ``scan_in``, ``scan_out``
     - chains 0 to 14 ``clk``, chain 15 ``hclk``
     - 4,000 ps, 0 ps
     - 5,880 ps in shift
     - 5 fF
   * - ``rst_n``
     - none
     - no port delay
     - 1,000 ps at most, without clock latency
     -

Sign-off drives every input with BUFx4_ASAP7_75t_L. A minimum outside delay of 0 ps means the
block's hold checks take no credit from the chip's wires. ``rst_n`` reaches ``m_axi_arvalid``,
``m_axi_awvalid`` and ``m_axi_wvalid`` through a gate at the port (see Resets), so these three
outputs have a combinational arc from ``rst_n``.

The worst path from or to each group of ports in rel-5, timed by scripts/port_slack.tcl on the
final netlist with sign-off's extracted parasitics in the functional mode (setup of the test
ports in the shift mode), with rel-3's figure after it, is:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Ports
     - Setup at SS, rel-5 (rel-3)
     - Hold at FF, rel-5 (rel-3)
   * - ``m_axi_ar*`` outputs
     - +221.6 ps, ``m_axi_araddr[5]`` (+240.6 ps)
     - +63.6 ps, ``m_axi_araddr[3]`` (+49.8 ps)
   * - ``m_axi_arready``
     - +68.0 ps (+28.9 ps)
     - +37.5 ps (+25.4 ps)
   * - ``m_axi_r*`` inputs
     - +199.9 ps, ``m_axi_rvalid`` (+118.7 ps)
     - +19.0 ps, ``m_axi_rdata[23]`` (+12.8 ps)
   * - ``m_axi_rready``
     - +226.3 ps (+210.4 ps)
     - +107.8 ps (+132.9 ps)
   * - ``m_axi_aw*`` outputs
     - +255.4 ps, ``m_axi_awaddr[28]`` (+260.1 ps)
     - +64.1 ps, ``m_axi_awaddr[15]`` (+53.3 ps)
   * - ``m_axi_awready``
     - +76.5 ps (+52.4 ps)
     - +35.1 ps (+21.2 ps)
   * - ``m_axi_w*`` outputs
     - +187.5 ps, ``rst_n`` to ``m_axi_wvalid`` (+177.2 ps)
     - +39.4 ps, ``m_axi_wdata[149]`` (+38.8 ps)
   * - ``m_axi_wready``
     - +65.3 ps (+38.8 ps)
     - +47.8 ps (+17.2 ps)
   * - ``m_axi_b*`` inputs
     - +241.4 ps, ``m_axi_bid[1]`` (+230.2 ps)
     - +35.4 ps, ``m_axi_bid[0]`` (+13.7 ps)
   * - ``m_axi_bready``
     - +204.7 ps (+186.9 ps)
     - +125.2 ps (+151.3 ps)
   * - ``s_ahb_*`` inputs, ``hresetn``
     - +988.8 ps, ``s_ahb_haddr[9]`` (+989.5 ps)
     - +19.2 ps, ``s_ahb_hwdata[27]`` (+18.8 ps)
   * - ``s_ahb_*`` outputs
     - +1,471.3 ps, ``s_ahb_hrdata[14]`` (+1,472.3 ps)
     - +58.8 ps, ``s_ahb_hrdata[2]`` (+58.6 ps)
   * - ``irq``
     - +1,484.2 ps (+1,496.2 ps)
     - +74.3 ps (+68.8 ps)
   * - ``rst_n``
     - +187.5 ps to ``m_axi_wvalid``, against its 1,000 ps bound (+177.2 ps)
     -
   * - ``scan_in``, ``test_mode``, ``scan_en``
     - +5,672.5 ps in shift, ``scan_in[3]`` (+5,693.9 ps)
     - +14.9 ps, ``scan_in[11]`` (+8.7 ps)
   * - ``scan_out``
     - +5,522.9 ps in shift, ``scan_out[4]`` (+5,648.5 ps)
     - +62.4 ps in shift, ``scan_out[15]`` (+63.8 ps)

The block's registers now clock about 150 ps earlier against its pin at SS, but the port budgets
count from their mean arrival, so the port figures changed with the arrivals of the port registers
and clock gates around that mean and with the routing, not by the 150 ps.

The script searches every path that starts or ends at a port of the group, so each figure is the
group's worst path, including paths that end where another path is worse. The hold figure of the
test inputs is the same in the functional mode, where ``scan_en`` is held at 0 but the flops' scan
pins are still timed for hold.

In the block's Liberty models (see Timing models) the chip's own drivers take the place of the
BUFx4 above.

Timing models
-------------

``make handoff`` writes the block's Liberty models from its netlist and extracted wires, in one
tool session per corner. Each corner has a late and an early view of the cell ``strsort``, in two
sets:

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Set
     - Files (SS, likewise TT and FF)
     - Ports with arcs
   * - Functional
     - ``strsort_SS_max.lib``, ``strsort_SS_min.lib``
     - Every timed port of the functional mode. ``test_mode`` and ``scan_en`` are held at 0, so
       they and ``scan_out`` have no arc.
   * - Shift
     - ``strsort_shift_SS_max.lib``, ``strsort_shift_SS_min.lib``
     - ``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out`` only, measured with both controls
       free, so that each arc covers either value of them.

The late view (max) holds the latest delays and the largest output transitions, the early view
(min) the earliest delays and the smallest transitions, and both hold the same setup and hold
checks. A top reads both views of a corner, the late one for its late paths and the early one for
its early paths. In OpenSTA:

.. code-block:: tcl

   read_liberty -max strsort_SS_max.lib
   read_liberty -min strsort_SS_min.lib

A top that reads the late view alone times hold against the latest clock to output and reads
optimistic. For scan shift the top reads the shift set in place of the functional one, with the
same cell name.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Arc
     - Pins
     - Table index
     - Late and early view
   * - ``rising_edge``
     - ``clk`` or ``hclk`` to each output
     - transition at the clock pin, load on the output
     - latest and earliest clock to output, output transition
   * - ``setup_rising``, ``hold_rising``
     - each input to ``clk`` or ``hclk``
     - transition at the clock pin, transition at the input
     - the same checks in both
   * - ``combinational``
     - ``rst_n`` to ``m_axi_arvalid``, ``m_axi_awvalid`` and ``m_axi_wvalid``, and ``test_mode``
       to each ``scan_out`` in the shift set
     - transition at the input, load on the output
     - latest and earliest delay, output transition
   * - ``max_clock_tree_path``, ``min_clock_tree_path``
     - ``clk``, ``hclk``
     - transition at the clock pin
     - latest and earliest insertion to the register clock pins, in both

Every figure counts from the edge at the block's clock pin. It is measured on the block's netlist
and extracted wires with sign-off's derates (5% early and late on cells and nets, 10% on the
memories) and without clock uncertainty, and is then moved 2 ps to the pessimistic side to cover
the interpolation between table points. The tables span transitions of 5, 30, 70 and 150 ps at
every input and clock pin and loads of 1, 5, 15 and 40 fF on every output. This covers the
specification's BUFx4_ASAP7_75t_L port driver through a top's wire and its port loads of 3 to
10 fF. Inputs carry a ``max_transition`` of 150 ps and outputs a ``max_capacitance`` of 40 fF, so
that a top's electrical checks report any use outside the tables. An input's capacitance is the
block's whole load on its net, wire and pins.

A top timing the block with its models:

- propagates its clocks to the block's pins. With ideal clocks OpenSTA moves the clock pin early
  by the clock tree path arcs, and that use was not compared with the flat block.
- sets its own clock uncertainty. A derate that the top also applies to the block's instance counts
  the block's derates twice, which is pessimistic.
- adds the block's path exceptions where it needs them, since the models carry none. ``hresetn``
  has a single-cycle setup arc to ``clk``, where the block's SDC gives that path a setup multicycle
  of 3 ``clk`` cycles, since it ends only at the first stage of a two-flop synchronizer and
  ``hresetn``'s minimum length counts 3 ns from the ``hclk`` edge to that stage (strsort
  specification, section Minimum lengths). ``rst_n`` has setup and hold arcs to both clocks, where
  the block's SDC bounds it by 1 ns without clock latency, and by 0.5 ns into the ``hclk`` reset
  synchronizer, and checks no hold. The functional set gives
  ``scan_in`` a setup arc, which the functional SDC does not check.

``make handoff`` reads each set back into a top that instantiates the block once and compares it
with the flat block at three points of the tables: the lowest and highest transition and load, and
50 ps with 10 fF, which lies between table points. It fails on any figure more than 0.5 ps on the
optimistic side or more than 10 ps on the pessimistic side, and on any figure that either side
lacks. On rel-5's database every one of the 38,412 figures lay 1.3 to 2.7 ps on the pessimistic
side (run record rel-5; rel-3: 1.3 to 2.6 ps). Each corner's views are written in a tool session of their own, from the
SDC without its driving cells, so that no view takes another corner's delays or the port driver's.

Resets
------

The flops have synchronous resets, so both clocks must run while a reset is low. The lengths below
count rising clock edges.

.. list-table::
   :header-rows: 1
   :widths: 12 14 30 22 22

   * - Port
     - Active
     - Path into the block
     - Low at least, alone
     - Low at least, both overlapping
   * - ``rst_n``
     - low, asynchronous
     - Two synchronizer flops in each clock domain, on assertion and on release. Also gates the
       AXI valid outputs at once.
     - 16 ns (16 ``clk``, 4 ``hclk`` cycles)
     - 4 ``clk`` cycles
   * - ``hresetn``
     - low, synchronous to ``hclk``
     - Resets the AHB side directly, and enters ``clk`` through two synchronizer flops
     - 1 ``hclk`` cycle (low at one rising edge)
     - 1 ``hclk`` cycle

``rst_n`` resets the core and the AXI link, and it gates ``m_axi_arvalid``, ``m_axi_awvalid`` and
``m_axi_wvalid`` low at the port at once. The block then awaits no outstanding transfer, so the
interconnect's side of the link is reset with ``rst_n``. The registers keep their contents.

``hresetn`` resets the registers and the AHB slave, and aborts a batch in progress. The block
completes the outstanding AXI transfers of an aborted batch, so the interconnect keeps serving
them.

The specification sets no order between the two resets, and both may be low together (at
power-up, for example). After the later release, software waits until STATUS.BUSY and
STATUS.CORE_RESET both read 0 before it writes START or BIST START, which are refused with an ERROR
response until then. With the core idle, BUSY falls at the second to fourth ``hclk`` edge after
``hresetn`` rises and, if an ``hclk`` edge saw ``rst_n`` low, at the fourth or fifth after ``rst_n``
rises. An overlapping ``rst_n`` low period can fall between two ``hclk`` edges, and CORE_RESET then
stays 0. The exact edges are given in the strsort interface document, section START around a core
reset.

Test
----

The block is full scan, with 16 chains stitched after placement and split by clock domain.

.. list-table::
   :header-rows: 1
   :widths: 20 14 20 46

   * - Chains
     - Clock
     - Flops (rel-5)
     - At ``scan_out`` (rel-5 scan shift simulation)
   * - 0, 2, 3, 5, 6, 8, 9, 11, 12, 14
     - ``clk``
     - 1,153 each
     - The data returns inverted after 1,153 shift cycles
   * - 1, 4, 7, 10, 13
     - ``clk``
     - 1,154 each
     - The data returns true after 1,154 shift cycles
   * - 15
     - ``hclk``
     - 306
     - The data returns true after 306 shift cycles

All 17,606 flops of rel-5 are on a chain.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 60

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Use
   * - Functional
     - 0
     - 0
     - ``scan_out`` is held at 0 by ``test_mode``
   * - Shift
     - 1
     - 1
     - Both clocks at 10 ns. ``scan_en`` also enables every clock gate, so every flop shifts.

Both controls are static and held at 0 in functional operation. The block's timing defines no
capture mode.

Memory BIST
-----------

The memory BIST runs March C- on the eight banks in parallel and then on the stack, on ``clk``, and
is started and read through the AHB slave. BIST_STATUS.DONE is set 2,880 to 2,930 ns after the
``hclk`` edge that sampled the BIST START address phase (strsort specification, section Memories and
BIST). It overwrites both record buffers and the stack, and it raises no interrupt.

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 64

   * - Offset
     - Register
     - Bits
     - Content
   * - 0x04
     - STATUS
     - 0, 3
     - BUSY, CORE_RESET. Both must read 0 before BIST START.
   * - 0x20
     - BIST_CONTROL
     - 0
     - START. A write of 1 starts a run (reads 0).
   * - 0x20
     - BIST_CONTROL
     - 1
     - INVERT. Flips the expected data, taken from the same write as START.
   * - 0x24
     - BIST_STATUS
     - 0
     - BUSY, from an accepted BIST START until the run's end has reached ``hclk``
   * - 0x24
     - BIST_STATUS
     - 1
     - DONE
   * - 0x24
     - BIST_STATUS
     - 2
     - FAIL, the OR of bits 16:8
   * - 0x24
     - BIST_STATUS
     - 16:8
     - FAIL of each macro: bank_a0 to bank_a3 in bits 8 to 11, bank_b0 to bank_b3 in bits 12 to 15,
       the stack in bit 16

A run:

1. Read STATUS until BUSY and CORE_RESET are 0.
2. Write 0x1 to BIST_CONTROL. The write takes one wait state, and an ERROR response means it was
   refused (a batch or BIST running, or a core reset).
3. Read BIST_STATUS until BUSY is 0 and DONE is 1.
4. A pass reads 0x0000_0002. Any bit set in 16:8 names a failing macro.

To show that the comparators can fail, write 0x3 (START and INVERT) instead. Every macro must then
report FAIL, and BIST_STATUS reads 0x0001_FF06. ``hresetn`` during a run lets it finish and drops
its result, and ``rst_n`` ends it without DONE. In rel-5's simulation of the final netlist all
nine macros passed, and with INVERT BIST_STATUS read 0x0001_FF06.

Sign-off margins
----------------

Rel-8 passes sign-off in both modes (``SIGNOFF PASS strsort: 28 passed``), and so does its
rebuild rel-8r. Its smallest margins, which a chip-level change could use up:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure (sign-off)
     - rel-8 (rel-6)
     - Limit
   * - Setup at SS, functional mode
     - +5.31 ps, into ``equal_final`` (rel-6: +5.30 ps, into ``wd_in[37]`` of bank b3)
     - no negative slack
   * - Hold at FF, both modes
     - +6.46 ps, from ``fetch_wr_record[124]`` into bank a3, the worst memory input (rel-6:
       +6.04 ps, into ``u_axi_master.w_skid_data[222]``; its worst memory input +6.57 ps)
     - no negative slack
   * - Clock-pin slew at TT
     - 46.96 ps, ``u_refetch_unit.complete_prefix[54]`` (rel-6: 48.30 ps)
     - at most 60 ps
   * - Port registers from the mean, ``clk`` at SS
     - 19.2 ps, ``r_data[148]`` (rel-8r; rel-6: 39.8 ps)
     - at most 50 ps

The block keeps 6.46 ps of hold at FF, on a memory input. A top that times the block
flat, with its netlist and SPEF, should expect the hold figures inside the block to read a few ps
differently from the block alone, since the chip's clock tree, drivers and loads take the place of
the block's SDC at its pins. The sign-off tool's notes on closing (section asap7, at 20,000 cells
and more) report hold inside a block 4 to 6 ps worse in flat timing than alone on this kit, which
would leave 0.5 to 2.5 ps here. A top should therefore not take the block's clock pin later than
the views give, nor count on more than those 6 ps. No top-level figure has been measured.

Known misses
------------

These remain open for the block as handed off:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Measured
     - Target
   * - Stack power in sign-off
     - 2.8 mW from the stack's Liberty view (run record macro-power)
     - 1 mW in the specification, so power and drop read high at the stack
   * - Synthesized size
     - 124,355 synthesized, 124,150 placed (rel-8 and rel-8r sign-off)
     - about 50,000 in the statement of work, within the fixed outline
   * - ``clk`` insertion at SS
     - 296.0 ps mean, 268.8 to 345.2 ps (76.4 ps between earliest and latest), 40 registers later
       than the earliest plus 65 ps (rel-8r); the mean meets its aim, the spread and the late
       registers do not
     - at most 320 ps, 50 ps between earliest and latest and none later than the earliest plus
       65 ps, the tree's aims in the specification
   * - Memory clock pins against the registers' mean
     - banks +24.2 to +32.5 ps at SS and +16.8 to +23.9 ps at FF, stack +3.8 and +8.4 ps (rel-8r,
       with the derates); six banks and the stack miss at SS
     - 15 ps planned, within 10 ps at SS and at FF

The power ratios of the standard cells against full load over the partition phase, open in rel-1
at 17.8% idle and 54.5% refetch-bound, are met in rel-8 and rel-8r at 6.0% and 32.8% (power-ratio
check, limits 15% and 45%; rel-5: 6.5% and 33.6%). The clock gating and the smaller clock tree
cells that closed them are described in the run records power-2 and power-3.

These were not checked, or rest on estimates:

- The macros have typical-only timing and power views. Paths through them are derated by 10%, and
  their power and its share of the drop are estimates.
- The kit has no LVS deck and no antenna rules. LVS traced the metal and vias to the cells' pins
  without device extraction, with the macros as black boxes.
- The DRC deck ran on 321 of the die's 560 windows in rel-5, over sign-off's own draw and six
  further draws (run record rel-5; rel-3: 345 over ten further draws), none of them over the eight
  banks, and 18 rules that the kit's
  own blocks also break were not judged. The router's own check covers the whole die.
- Equivalence with the RTL was proved with ``scan_en`` and ``test_mode`` at 0 only, and
  ``scan_out`` was not compared. The chains are covered by the scan shift simulation.
- No fault coverage figure exists for the chains.
- Sign-off's mutants check draws 30 mutants. The default draw, which sign-off runs, and seeds 2, 3
  and 4 pass its bar of 85%, while seed 5 catches 22 (run record mutants-1). Mutants that no port
  shows are checked by assertions bound into the design and by a proof, outside sign-off's bench
  (the project's bound checks, run record mutants-2), and sign-off still counts them as survivors.
- That every crossing's event path is one flop longer than the foreign reset's path is checked by
  an assertion bound into every crossing, outside sign-off's bench (the project's crossing check).
- The fetch unit writes a table entry's pointer one cycle after allocation, which is safe because
  the first R beat of that ID arrives four cycles after allocation at the earliest. An assertion outside
  sign-off's bench checks it (the project's fetch table check).
- Power activity comes from a simulation without cell delays, so glitch power is left out.
