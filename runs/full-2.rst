full-2: the frozen RTL through routing, ECO and the whole sign-off
==================================================================

Run of ``make`` from synthesis on the frozen RTL (commit 927e77b) with the flow of commit cef45a6
(the stage hashes then matched on commit 84dc816, which changed only the ECO stage, the
Makefile and the README), at 8 threads, into an empty build folder. It is the first pass in which
each stage ran from the Makefile without a stage hash written by hand.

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
