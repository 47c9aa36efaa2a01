full-2: the frozen RTL through routing, ECO and the whole sign-off
==================================================================

Run of ``make`` from synthesis on the frozen RTL (commit 927e77b), at 8 threads, into an empty
build folder. The stages through detailed routing ran while the flow changes below were being
committed; their input hashes equal those of commit c0988c4, on which ``make signoff`` then ran the final stage and
the sign-off with the ECO stage off. It is the first pass in which every stage ran from the
Makefile without a stage hash written by hand.

Changes against full-1, each from a report of full-1 or freeze-1:

- Power grid: M8 and M9 straps at an 8 um pitch, and the stack's own M5 straps at 1.08 um (run
  ir-1); the bump sources generated again from this floorplan.
- Repair after the tree and after global routing removes no buffers (``SKIP_BUFFER_REMOVAL``):
  in full-1 the removal left the BIST write-data select of 91 loads behind one BUFx3.
- The bank clock gates are ICGx8DC (a bank's clock pin is 25 fF; ICGx1 drove it at about 160 ps
  at TT), and they stand beside their pins (flow/bank_gates.tcl, first run here).
- Global routing leaves more of M2 and M3 free (adjustments of 0.5 and 0.4, 0.2 above).
- The ECO stage moves port registers that lie far from their clock's mean arrival
  (flow/port_taps.tcl) and repairs slew on the extracted wires.

Synthesis to the clock tree
---------------------------

124,664 cells and 26,318 um2 (macros included) after synthesis. Floorplan: die 272.180 by
194.408 um, 52% start utilization, 54.5% after placement; ``make check`` and ``make early`` pass
(50 floorplan items; lock, placement, exceptions, constrained and sdc). Placement took 16
minutes; repair_design inserted 9,564 buffers during global placement.

Clock tree (15 minutes). The tree builder balances the register tree against the gated branches
with a chain of 17 delay buffers at the root (about 425 ps at SS), so insertion at the registers
is about 590 ps at SS. After the post hook's repair (flow SDC, test controls free)::

    [INFO RSZ-0094] Found 1512 endpoints with setup violations.
           0* | ... | -181.347 | ... | u_axi_master.u_w_gate.u_icg/ENA
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    worst slack max -4.51
    worst slack min -44.23

The hold misses are scan shift paths (QN to SI) into the batch address registers, whose clock
arrives about 105 ps after the launching register's at FF; repair after global routing takes
them.

Global route
------------

29 minutes, peak 4.7 GB. No overflow with the new layer adjustments::

    M2              704247        349272           49.60%             0 /  0 /  0
    M3             1102436        484687           43.97%             0 /  0 /  0
    M4             1116196        465671           41.72%             0 /  0 /  0
    M5             1193535        216867           18.17%             0 /  0 /  0
    M6              977306        245223           25.09%             0 /  0 /  0
    M7              992643         25541            2.57%             0 /  0 /  0

Repair after global routing found 19 slew misses (32 buffers), 59 buffers for setup and 936 for
hold. Functional timing of the stage (``make stage-report STAGE_DB=5_1_grt.odb``)::

    worst slack max -3.1
    tns max -3.6
    worst slack min 9.3
    equal_final$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L) 1517.09 1520.18   -3.09 (VIOLATED)

No pin is over the 320 ps slew limit. Against full-1 at the same stage (-51.1 ps, TNS -1.47 ns,
128 slew misses) the frozen RTL and the flow changes leave three endpoints within 3.1 ps.

Detailed route
--------------

2 hours 6 minutes at 8 threads (full-1: 2 hours 34 minutes), clean after six passes, no antenna
violation::

    [INFO DRT-0199]   Number of violations = 44462.
    [INFO DRT-0199]   Number of violations = 7008.
    [INFO DRT-0199]   Number of violations = 5238.
    [INFO DRT-0199]   Number of violations = 230.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 15:51:39, elapsed time = 02:05:59, memory = 40567.74 (MB), peak = 45786.75 (MB)

The first pass still has most of its violations on M2 (15,144 end-of-line keep-outs of 44,462),
against 17,709 of 54,922 in full-1. The peak of 45.8 GB in the second pass left about 2 GB of the
machine free: nothing else ran beside it.

ECO stage
---------

flow/eco.tcl on the routed database, with parasitics extracted from it (its own lines)::

    worst slack max -51.32
    worst slack min -12.20
    tns max -695.84
    [INFO FLW-0961] clk: mean arrival at the slow corner 533.7 ps over 17302 registers
    [INFO FLW-0963] u_control_registers.u_core_ahb_reset.stage1$_DFF_P_: 83.2 ps from the mean, moved from clknet_leaf_2_clk_regs to clknet_2_3_0_clk_regs (its registers 12.5 ps)
    [INFO RSZ-0034] Found 6 slew violations.
    [INFO RSZ-0051] Resized 27 instances: 8 up, 0 up match, 0 down, 19 VT
    [INFO RSZ-0032] Inserted 745 hold buffers.
    [INFO FLW-0934] 1822 nets rerouted by the ECO
    worst slack max 0.04
    worst slack min 10.01

Setup lost 48 ps from global routing to the routed wires. The chain walk found every chain ending
on a flop of its own clock. The port-register step moved the reset synchronizer's first stage,
83.2 ps late at SS, to the net above its leaf; it warned on 236 registers of the AXI read data
that stand 43 to 47.5 ps early, inside the 50 ps limit, with no nearer net of their gating in reach.

The router then ran on the repaired database in a process of its own (flow/eco_route.tcl). Its
first pass grew to 43.6 GB in under six minutes, and the kernel stopped it::

    [INFO DRT-0195] Start 0th optimization iteration.
        elapsed time = 00:02:30, memory = 20409.52 (MB).
        elapsed time = 00:05:51, memory = 43574.54 (MB).
    Out of memory: Killed process 3913 (openroad.bin) total-vm:49951984kB, anon-rss:49015512kB

So the ECO's repairs never reached a routed database. The stage is now off by default (``ECO=on``
keeps it), and the final stage takes the routed database as it is: the sign-off figures below are
those of the routed database without the ECO, and they carry its setup, hold and port-register
misses. A router that fits in the machine (fewer workers at once, or routing only the changed
nets' region) has not been found.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` with the tree at commit c0988c4 (ECO off): the final
stage on the routed database, then ``signoff run`` with every check in both modes and every corner
(signoff 1.6d), which wrote runs/signoff.csv, then ``make own-checks``. The verdict line::

    SIGNOFF FAIL strsort (not signed off): 21 passed; failed: rtl, grid, lvs, record; open: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

rtl and record failed only because their pending rows (from full-1) no longer had a failing item
under them; both rows are gone, and a run of ``--only grid,lvs,rtl,record`` with the new pending
list is recorded below.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, design, bench, coverage, mutants, gatesim, equiv, rtl, structure, crossings, goals
     - pass; rtl and equiv now compare the frozen RTL with the final netlist
   * - placement, macros, routing, drc, corners, parasitics, sdc, constrained, exceptions
     - pass (routing: no router marker, open or short; the DRC deck clean on its 112 windows)
   * - power
     - pass, 50.65 mW
   * - grid, lvs
     - fail: 47 VDD pins cut off in seven row pieces between banks b1 and b2
   * - ir
     - open: VSS 1.74%; VDD not solved (not in one piece)
   * - slack
     - open: setup -51.3 ps at SS (75 endpoints, TNS -0.70 ns), hold -9.5 ps at FF (34 endpoints)
   * - electrical
     - open: 17 pins over 320 ps of slew, worst 359 ps
   * - clocks
     - open: one port register 83.2 ps from the mean at SS; 5 clock pins at up to 65.8 ps at TT

The tool's own lines::

    fail connected/VDD: 47 pins and shapes are cut off: PHY_EDGE_ROW_312_7_Left_792/VDD, PHY_EDGE_ROW_313_7_Left_793/VDD, ...
    fail opens: 1 of 131711 nets open: VDD (PHY_EDGE_ROW_314_7_Left_794/VDD on M1 at 224.046 87.210 um does not reach port VDD)
    error drop/VDD: VDD is not in one piece; see the check grid
    fail setup/func/SS: -0.051324 ns (at least 0), u_record_buffer.fetch_read_bank[1]$_SDFFE_PP0P_/QN to u_refetch_unit.item_pointer[138]$_DFFE_PP_/D; 75 of 36417 endpoints miss, by 0.6958 ns in all
    fail hold/func/FF: -0.009494 ns (at least 0), u_writeback.in_pointer[6]$_DFF_P_/QN to fin_pointer[5]$_DFFE_PP_/SI; 34 of 36430 endpoints miss, by 0.104 ns in all
    fail slew/func/SS: 17 pins over; worst _171916_/B 0.3589 ns (at most 0.32), _171981_/B 0.3587 ns (at most 0.32)
    fail port_skew/func/SS/clk: 0.083214 ns (at most 0.05), u_control_registers.u_core_ahb_reset.stage1$_DFF_P_/CLK at 0.6169, mean 0.5337; 1 of 776 port registers over
    fail slew/func/TT: 65.805 ps (at most 60), u_writeback.beat_block[2]$_DFF_P_/CLK; 5 of 17608 pins over
    figures: ... synth_cells=1.2466e+05 die_area_um2=52914 core_area_um2=50962 cell_area_um2=17462 wire_length_um=1.0412e+06 power_mw=50.651 period_ns=1 setup_slack_ns=-0.051324 hold_slack_ns=-0.009494

Cause of the grid miss, read from the database: the rows ROW_312_7 to ROW_318_7 run from x 223.992
to 227.286 um at y 86.4 to 88.29 um, inside the 2 um halos of banks b1 (x up to 221.974) and b2
(from 229.338), above the channel blockage, which ends at the banks' top edge (y 86.16). The only
M5 VDD strap in reach runs at x 223.884 to 224.004 and overlaps the rows by 12 nm, so pdngen put
no via there; VSS has a strap across them. flow/bank_gates.tcl moved bank b2's clock gate to the
left of the bank's clock pin, into the channel, and legalization put it into these rows. The fix
for the next pass is a channel blockage up to the halos' top edge, now in flow/macros.tcl. The
floorplan stage alone, run again on full-2's synthesized netlist in a scratch folder, then leaves
no row narrower than 10 um, against 42 in full-2's floorplan (seven rows in each of the six
channels; the other channels' pieces happened to meet a VDD strap).

The slack, slew and port-register misses are those that the ECO stage's repairs met on the same
wires before its router was killed.

With the new pending list, ``signoff run --only grid,lvs,rtl,record`` on the same database::

    OPEN  grid         6 of 7 items passed, 109 s
    OPEN  lvs          6 of 7 items passed, 242 s
    PASS  rtl          6 of 6 items passed, 289 s
    ERROR record       0 of 1 items passed, 0 s
            error run: the checks that ran gave no figure

The record check takes its figures from the other checks, so it can't run under ``--only`` with
these four; the whole run above wrote runs/signoff.csv and compared nothing, and the next whole run
compares against it.

Own checks
----------

``make own-checks`` ran scan-shift, four-state and power-ratio on the final netlist and extracted
SPEF. The commit that extended the channel blockages (1391b6c) landed while power-ratio ran, so
the clock-report target saw a changed floorplan input and began to rebuild the floorplan in the
same build folder; that rebuild was stopped by hand. The clock and layout figures were then taken
with the targets' own commands on full-2's final database and SPEF. Results::

    scan shift: 17 passed, 0 failed (16 chains and the chain report)
    four-state: 24 passed, 0 failed
    idle       ...  cells 2.838 mW, macros 3.850 mW
    full       ...  cells 19.074 mW, macros 25.286 mW
    PASS idle 14.9% of full load (limit 15%)
    PASS partial 44.0% of full load (limit 45%)
    layout_figures: PASS SLVT share 0.0 %, at most 28 %
    layout_figures: PASS outline 1.400 to 1, within 2 % of 1.4 to 1
    standard cells 130587, core utilization 56.7 %, standard-cell area 17461.6 um2, macro area 11303.9 um2

Clock insertion (scripts/clock_report.tcl, no derates)::

    corner domain                      sinks    min ps    max ps   mean ps   skew ps
    slow   clk                         17311     495.8     629.0     544.3     133.2
    slow   hclk                          306      97.0     101.3      98.9       4.3
    slow   clk ungated                   928     577.5     629.0     602.6      51.5
    slow   bank gates                      8     560.6     605.1     593.6      44.6
    fast   clk                         17311     286.3     397.2     320.3     110.9

Idle power stands 0.1 point under its limit. The build folder's floorplan and first placement
steps are now those of commit 1391b6c, so a rebuild there starts from the floorplan.

.. image:: full-2.png
   :width: 420

The picture shows the banks of buffers A and B on the south edge, the stack between them, and the
notches above each channel where the row pieces of the grid miss sat.
