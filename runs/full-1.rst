full-1: first pass through the clock tree and routing
====================================================

Run of ``make final THREADS=8`` on commit 252e6c7 with the flow of commit 5bbd65c. Its placement is
place-4. The flow SDC gained the setup exception into the scan outputs while the tree stage was
starting, so the tree stage was restarted on the same placement with the stage hashes written by
hand for the changed SDC. It reached GDS, and the whole sign-off run was made on it (signoff 1.6d, both modes, every
corner), followed by the project's own checks. The ECO stage was not run.

Clock tree
----------

The tree stage builds on M5 with BUFx12 and then, in its post hook, reads the SDC again with the
tree built and repairs setup and hold (flow SDC, test controls free)::

    [INFO CTS-0010]  Clock net "clk_datapath" has 3049 sinks.
    [WARNING CTS-0041] Net "u_record_buffer.bank_b3.clk" has 1 sinks. Skipping...
     642.97 source latency u_gate_memory.enable$_DFF_P_/CLK ^
    -159.14 target latency u_gate_memory.u_icg/CLK ^
    [WARNING RSZ-0062] Unable to repair all setup violations.
    worst slack max -56.99
    worst slack min 9.66
    tns max -147.16

Insertion delay at SS is about 580 ps at the registers and 160 ps at the root gates, whose enable
registers are clocked at the leaves. The enable path to each root gate therefore has about 520 ps,
and none of them is among the failing paths. In the functional SDC the same database read -21.6 ps
(the sequencer's continuation count, whose path starts with three hold buffers).

Global route
------------

The scan enable is buffered now that the flow SDC leaves it free: the flow's worst slew at global
routing is 561 ps (a bank gate), against 79 ns on the scan enable in place-3.

No overflow (M2 45%, M3 40%, M4 35%, M5 13%, M6 21%, M7 2%), 1,273 mm of wire. Repair after
global routing added 73 buffers for setup and 386 for hold. Functional timing of the stage
(``make stage-report STAGE_DB=5_1_grt.odb``)::

    worst slack max -51.1
    tns max -1471.7
    worst slack min 10.0
    u_axi_master.write_addr[38]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1452.18 1503.27  -51.09 (VIOLATED)
    pivot_read_char[6]$_SDFFCE_PP0P_/D (SDFHx1_ASAP7_75t_L) 1498.09 1548.07  -49.98 (VIOLATED)
    capture_char[6]$_SDFFCE_PP0P_/D (SDFHx1_ASAP7_75t_L) 1480.29 1493.56  -13.27 (VIOLATED)
    u_record_buffer.gate_b3.u_icg/GCLK    320.00  561.06 -241.06 (VIOLATED)
    _121954_/A                            320.00  483.23 -163.23 (VIOLATED)

Three causes were read from these reports, and each got a fix for the next pass:

- The write address adds a 9-bit block offset to the 35-bit destination block in one cycle
  (a ripple of majority cells). The writeback now registers the upper bits and their increment at
  batch start, and the offset's carry selects one (commit 927e77b).
- The pivot characters have the same SRAM-read-to-byte-select path that the lanes had before
  place-4. The read aligner now registers the three pivot records and the depth (commit 927e77b).
- The eight bank clock gates drive their memories' clock pins over up to 85 um, because the tree
  builder skips a gate with one sink. They are now placed beside the pins before detailed placement
  (flow/bank_gates.tcl), and the ECO stage applies the same move to a routed database. The
  remaining 120 slew misses are the BIST write-data multiplexers into the banks, on one net of 91
  loads that repair left at 483 ps. The ECO stage repairs slew before timing.

Detailed route
--------------

Detailed routing at 8 threads used 42 GB and converged slowly::

    [INFO DRT-0199]   Number of violations = 54922.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    EOL                  0   3387      0    736      0    364      0     14      0      3      0      0
    Short                0   5565    201   1284     35    573     16    106      5     70      3      3
    eolKeepOut           0  17709      0   2473      0   1352      0     60      0     18      0      0
    [INFO DRT-0199]   Number of violations = 9491.
    [INFO DRT-0199]   Number of violations = 7739.

    [INFO DRT-0199]   Number of violations = 242.
    [INFO DRT-0199]   Number of violations = 18.
    [INFO DRT-0199]   Number of violations = 0.

The first pass took 28 minutes and each of the next two about 35; the stage took 2 hours 34
minutes at a peak of 43.8 GB and ended clean. Of the first pass's violations,
48,000 lie on M2 and M3. Global routing now leaves more of M2 and M3 free (adjustments of 0.5 and
0.4, and 0.2 above, in flow/grt_pre.tcl), which no run has tried yet.

Sign-off
--------

``signoff run signoff/strsort.toml`` on the final database (build folder moved by hand to this
run) and the project's own checks on its netlist and extracted SPEF:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, design, bench, coverage, mutants, gatesim, equiv, goals
     - pass (gatesim on the final netlist, equiv against the synthesized netlist)
   * - placement, macros, grid, routing, antenna, drc, lvs, corners, parasitics
     - pass (routing: no router marker, open or short; drc and lvs clean)
   * - sdc, constrained, exceptions
     - pass
   * - power
     - pass after the stack's negative ``macro_mw`` was removed (run ``--only power,ir``), 50.2 mW
   * - structure, crossings
     - 105 constant outputs, 5 unread inputs and 112 crossings were not listed; with the entries now
       in the configuration both pass (run ``--only structure,crossings``)
   * - rtl
     - open: the layout is of 252e6c7 and the RTL of 927e77b
   * - slack
     - open: setup -57.2 ps at SS (657 endpoints, TNS -7.12 ns), hold -5.1 ps at FF (8 endpoints)
   * - electrical
     - open: 119 pins over 320 ps of slew at SS, worst 576 ps
   * - clocks
     - open: 9 clock pins over 60 ps of slew at TT (69.3 ps), one port register 63 ps from the mean
   * - ir
     - open: 4.35% on VDD and 3.80% on VSS, at the stack
   * - record
     - open: no runs/signoff.csv row (no ``--record`` run)

::

    fail setup/func/SS: -0.057164 ns (at least 0), bist_active$_SDFFE_PP0P_/QN to u_record_buffer.bank_a2.u_macro/wd_in[55]; 657 of 35785 endpoints miss, by 7.124 ns in all
    fail slew/func/SS: 119 pins over; worst _121964_/A 0.5756 ns (at most 0.32)
    fail drop/VDD: 4.3477 % (at most 2.4), 30.4 mV at u_sequencer.stack.u_macro (135.286, 7.584)
    figures: synth_cells=1.2226e+05 die_area_um2=52314 core_area_um2=50377 cell_area_um2=17120 wire_length_um=1.0357e+06

The worst setup paths and the slew misses are one cause: the BIST write-data multiplexers in front
of the banks hang on one net of 91 loads behind a BUFx3, which the repairs left alone. The ECO
stage repairs slew before timing and would take this net first. The drop lies at the stack, which
sits on the south edge below the lowest bump row and is fed through the M4 to M5 macro grid.

Own checks on the final netlist: scan shift 17 of 17 chains, four-state 24 of 24 control outputs,
idle power 14.6% and refetch-bound power 44.3% of full load (limits 15% and 45%), outline
1.400 to 1, SLVT 0%. Clock insertion at SS is 537 ps on average over the clk registers
(487 to 636 ps, 149 ps of spread across branches, 50 to 74 ps inside a gated branch) and 101 ps
on hclk (4 ps of skew); at FF 314 ps and 60 ps.

.. image:: full-1.png
   :width: 420

The picture shows the banks of buffers A and B on the south edge, the stack between them and the
cells above.

Chain ends
----------

Chains 2 and 4 end on a flop fed from ``hclk`` (the stitching of place-4). The ECO stage's chain
walk, run alone on the globally routed database, moves a flop fed from ``clk`` to each of the two
ends and changes six nets::

    [INFO FLW-0933] chain 2: u_control_registers.u_done.u_acknowledge.toggle_synced$_SDFF_PP0_ moved to the chain end
    [INFO FLW-0933] chain 4: batch_src_addr\[4\]$_SDFFE_PP0P_ moved to the chain end
