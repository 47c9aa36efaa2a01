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
