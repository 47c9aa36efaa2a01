Runs
====

Each row is one run of the flow on committed files. Timing is setup at the slow corner (SS, 0.63 V,
100 C) with 30 ps uncertainty and 5% OCV; before the clock tree the clocks are ideal. Area is the
standard-cell and macro area that the placer reports.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - place-1
     - a347641
     - detailed placement
     - -158.6
     - -270,165
     - +1.9 (ideal clocks)
     - not routed
     - not routed
     - 28,285
   * - place-2
     - fc7aa82 (mbist.sv before its last edit)
     - detailed placement
     - -30.9
     - -1,550
     - +2.1 (ideal clocks)
     - not routed
     - not routed
     - 27,554
   * - place-3
     - fc7aa82
     - detailed placement
     - -50.7
     - -6,314
     - +2.0 (ideal clocks)
     - not routed
     - not routed
     - 27,494
   * - place-4
     - 252e6c7
     - detailed placement
     - -41.7
     - -1,132
     - -1.8 (ideal clocks)
     - not routed
     - not routed
     - 27,448
   * - freeze-1
     - 927e77b
     - clock tree (stopped in global routing)
     - +0.03 (flow SDC, after the tree)
     - 0
     - -38.4 (FF, repair incomplete)
     - not routed
     - not routed
     - 28,146
   * - full-1
     - 252e6c7
     - GDS and whole sign-off run
     - -57.2 (sign-off, SS)
     - -7,124
     - -5.1 (sign-off, FF)
     - 0
     - 0 (router and drc)
     - 28,539 (global route)
   * - ir-1
     - 252e6c7 (full-1's layout, grid replaced)
     - static drop only
     - not timed
     - not timed
     - not timed
     - not routed again
     - not checked
     - full-1's
   * - full-2
     - 927e77b (flow c0988c4, ECO off)
     - GDS and whole sign-off run
     - -51.3 (sign-off, SS); -3.1 at global routing
     - -696
     - -9.5 (sign-off, FF)
     - 0
     - 0 (router and drc); VDD open at seven row pieces (grid, lvs)
     - 28,882 (global route)
   * - route-mem-1
     - full-2's global routes (flow c0988c4)
     - first pass of detailed routing, stopped at 20 GB
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
   * - full-3
     - 927e77b (flow 67b84b3, ECO off)
     - GDS and whole sign-off run
     - -50.5 (sign-off, SS); -13.4 at global routing
     - not read
     - -1.0 (sign-off, FF)
     - 0
     - 0 (router and drc); grid and lvs pass
     - not read
   * - eco-vt-1
     - full-3's routes (flow 84d1c9b)
     - threshold-voltage ECO, final stage and sign-off's slack, lvs, drc and routing
     - +5.9 (sign-off, SS)
     - 0
     - +0.7 (sign-off, FF)
     - 0
     - 0 (eco4: routing, drc and lvs pass); the first attempt lost 18 wires from the GDS
     - not read
   * - fetch-check-1
     - 84d1c9b (RTL 927e77b)
     - bench with the fetch table assertion
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not placed
   * - mutants-1
     - be9201a (RTL unchanged)
     - sign-off's mutant draws, bound checks and the BIST go proof
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not placed
   * - mutants-2
     - b32357f, working tree (RTL unchanged)
     - bound checks for the survivors of seeds 3 to 5
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not placed
   * - ci-1
     - 0d76a1a
     - global placement, legalized (CI)
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not read
   * - ci-2
     - b32357f with CI in lanes
     - global placement, legalized (CI)
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not read
   * - power-1
     - full-3 with the threshold-voltage ECO
     - per-instance power of the idle, refetch-bound and partition windows
     - not timed
     - not timed
     - not timed
     - 0
     - 0
     - not read
   * - full-6
     - 0d76a1a (RTL 927e77b), clean checkout, empty build folder
     - GDS and whole sign-off run
     - +5.6 (sign-off, SS); -7.2 at global routing; -51.0 before the ECO
     - 0
     - +4.1 (sign-off, FF)
     - 0
     - 0 (router and drc); clock-pin slew 60.75 ps at TT failed
     - 17,445 (cells, sign-off)
   * - full-6b
     - 8a166d6, full-6's stages through detailed routing reused
     - ECO, GDS and whole sign-off run: SIGNOFF PASS
     - +5.6 (sign-off, SS)
     - 0
     - +4.1 (sign-off, FF)
     - 0
     - 0 (router and drc)
     - 17,445 (cells, sign-off)
   * - rel-1
     - b888cfe, clean checkout, empty build folder (release 1.0)
     - GDS, whole sign-off run and hand-off views: SIGNOFF PASS
     - +5.6 (sign-off, SS); -51.0 before the ECO
     - 0
     - +4.1 (sign-off, FF)
     - 0
     - 0 (router and drc)
     - 17,445 (cells, sign-off)
   * - power-2
     - three changes against b888cfe, as patches (runs/power-2/)
     - clock tree stage, power at TT on estimated wires
     - -1.34, -7.55 and -1.76 (flow, after the tree)
     - not read
     - +9.56, -42.26 and +9.63 (flow, after the tree)
     - not routed
     - not routed
     - not read
   * - power-3
     - 1016965, rel-2's clock tree stage
     - clock tree stage, power at TT on estimated wires
     - -22.57 (flow, after the tree)
     - -44.33 (flow, after the tree)
     - +9.44 (flow, after the tree)
     - not routed
     - not routed
     - not read
   * - rel-2
     - 1016965, clean checkout, empty build folder (release 1.1)
     - GDS, whole sign-off run and hand-off views: SIGNOFF PASS, own checks 6 of 6
     - +5.4 (sign-off, SS); -25.8 before the ECO, -42.7 at global routing
     - 0
     - +3.3 (sign-off, FF)
     - 0
     - 0 (router and drc)
     - 17,466 (cells, sign-off)
   * - full-7
     - f393122, clean checkout, empty build folder (pin plan)
     - GDS and whole sign-off run: SIGNOFF FAIL on sdc and record (maximum delay of 3.2 ns)
     - +5.0 (sign-off, SS); -78.8 before the ECO, -59.6 at global routing
     - 0
     - +0.9 (sign-off, FF)
     - 0
     - 0 (router and drc)
     - 17,417 (cells, sign-off)
   * - rel-3
     - b32357f, clean checkout, empty build folder (release 1.2)
     - GDS, whole sign-off run, own checks, hand-off views and release run: SIGNOFF PASS, own checks 10 of 10
     - +5.1 (sign-off, SS); -54.7 before the ECO, -51.1 at global routing
     - 0
     - +4.1 (sign-off, FF)
     - 0
     - 0 (router and drc)
     - 17,409 (cells, sign-off)
   * - eco-hold-1
     - full-7's routed database with ``ECO=vt-hold``
     - ECO stage and final stage on a copy, no sign-off
     - +5.0 (flow's view)
     - not read
     - +3.1 (flow's view, with 10 ps input margin)
     - 0
     - 0 (router on the new nets)
     - not read
   * - handoff-1
     - full-3 with the threshold-voltage ECO
     - hand-off views, read back and compared with the flat block
     - not timed (views compared)
     - not timed
     - not timed
     - 0
     - not read
     - not read
   * - handoff-2
     - rel-1's final database (b888cfe)
     - hand-off views, read back and compared with the flat block
     - not timed (views compared)
     - not timed
     - not timed
     - 0
     - not read
     - not read
   * - handoff-3
     - rel-2's final database (1016965)
     - hand-off views, read back and compared with the flat block
     - not timed (views compared)
     - not timed
     - not timed
     - 0
     - not read
     - not read
   * - handoff-sdc-1
     - rel-2's final database (1016965)
     - the shift SDC's reference register traced, and read back against sign-off's
     - not timed (SDC compared)
     - not timed
     - not timed
     - 0
     - not read
     - not read
   * - handoff-4
     - rel-2's final database (1016965)
     - hand-off views with late and early models, read back and compared with the flat block
     - not timed (views compared)
     - not timed
     - not timed
     - 0
     - not read
     - not read
   * - scan-order-1
     - rel-3's placed database (b32357f), rel-3's tree rebuilt
     - clock tree without and with the scan order, hold repair only
     - -225.1 and -227.6 before repair
     - -202,958 and -202,209
     - +10.0 and -6.1 after a hold-only repair
     - not routed
     - not routed
     - not read
   * - eco-log-1
     - rel-3's routed database (b32357f)
     - ECO stage's swaps again, before and after the log fix
     - +5.14
     - not read
     - +1.98
     - 0
     - not read
     - not read
   * - tree-1
     - 97113e6's flow with the memory offset at 0, no reach and no scan order, on rel-3's placement
     - clock tree stage
     - -39.6
     - -113.8
     - +9.0
     - not routed
     - not routed
     - 133,346 cells
   * - tree-2
     - 97113e6's flow with the memory offset at 0 and the stack on the memory tap, on rel-3's placement
     - global routing, stopped in its repair
     - -104.6 (clock tree stage)
     - -553.1
     - +9.3
     - 0
     - not routed
     - 123,828 cells
   * - tree-3
     - 97113e6 with e3c9b9d's repeater on the ungated trunk, on rel-3's placement
     - global routing, stopped in its repair
     - -91.0 (clock tree stage)
     - -443.5
     - +9.2
     - 0
     - not routed
     - 124,501 cells
   * - tree-4
     - 43e72c5, on rel-3's placement
     - global routing
     - -98.0 (-91.2 at the clock tree stage)
     - -797.0
     - +7.1 (flow's view, under its 10 ps margin)
     - 0
     - not routed
     - 125,673 cells, 17,064 um2 of standard cells
   * - tree-5
     - 43e72c5's flow with three more ungated repeaters and the memory branch timed at its nearest load, on rel-3's placement (not committed)
     - global routing, stopped with GRT-0116 in the incremental route after its first repair
     - -74.2 (clock tree stage)
     - -313.5
     - +8.4
     - 0 in the first route
     - not routed
     - 124,638 cells after the clock tree stage
   * - tree-6
     - three more ungated repeaters and the memory branch on a run of its own from the root, on rel-3's placement (not committed)
     - clock tree stage, then stopped in global routing
     - -74.4 (clock tree stage)
     - -319.6
     - +9.3
     - not read
     - not routed
     - 2,775 hold buffers
   * - tree-7
     - tree-6 with the memory branch through a split buffer on the ungated tree, on rel-3's placement (not committed)
     - clock tree stage, then stopped in global routing's repair
     - -74.2 (clock tree stage)
     - -313.5
     - +9.3
     - 0 in the first route
     - not routed
     - 2,992 hold buffers
   * - tree-8
     - 03abe1a, on rel-3's placement
     - global routing
     - -56.7 (-51.2 at the clock tree stage)
     - -215.5
     - +9.9
     - 0
     - not routed
     - 129,087 cells with taps, 17,148 um2 of standard cells, 3,753 hold buffers
   * - rel-4
     - 03abe1a, clean checkout, empty build folder (closing run for release 1.3, failed)
     - GDS and whole sign-off run: SIGNOFF FAIL, buffers named like their nets broke the netlist and the extracted clock wires
     - +5.5 (ECO stage, clock wires missing); -77.9 before the ECO, -56.7 at global routing
     - not read
     - -9.3 (sign-off, FF, clock wires missing); -1.4 with them
     - 0
     - 0 (router)
     - not read
   * - tree-9
     - 03abe1a's flow with instances renamed, far-pin repeaters and a memory offset of 15 ps, on rel-3's placement (not committed)
     - clock tree stage, stopped in its repair
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - memory clock pins 1.1 ps after the registers against 15 planned
   * - tree-10
     - tree-9 with the candidates' name pattern mended and eight candidates timed (not committed)
     - clock tree stage, stopped after the memory join
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - memory clock pins 29.3 ps after the registers against 15 planned
   * - tree-11
     - 685e467, on rel-3's placement: registers timed with the memory branch floating, split buffer trim
     - clock tree stage
     - -50.7
     - -163.4
     - +5.5
     - not routed
     - not routed
     - 3,041 hold buffers; memory clock pins 14.5 ps after the registers against 15 planned
   * - rel-5
     - 326e661, clean checkout, empty build folder (closing run for release 1.3)
     - GDS and whole sign-off run: SIGNOFF PASS (28 passed), own checks 10 of 10
     - +5.6 (sign-off); -57.4 before the ECO, -60.7 at global routing
     - -222.3 at global routing
     - +6.0 (sign-off, FF, both modes)
     - 0
     - 0 (router); deck clean on its draws
     - 124,885 cells, 17,010 um2 of standard cells, 3,422 hold buffers
   * - tree-12
     - e41ad86's layer range and estimate, far groups timed one at a time, on rel-5's placement (not committed)
     - clock tree stage, stopped in its repair
     - -27.9
     - -10,071
     - not read
     - not routed
     - not routed
     - twelve fetch entry gates 27 to 33 ps late after the matching (runs/tree-trace-1.rst)
   * - tree-13
     - tree-12 with late moves taken back and far groups moved together (not committed)
     - clock tree stage, stopped in its repair
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - units from 318.3 to 392.2 ps against 369.2 ps
   * - tree-14
     - e41ad86 and 930b6e1, on rel-5's placement
     - GDS (runs/tree-trace-1.rst)
     - -9.1 at the clock tree stage, -11.0 at global routing
     - -18.1 at the clock tree stage
     - +8.6 at the clock tree stage
     - 0
     - 0 (router); sign-off drc passes
     - 3,192 + 341 hold buffers; memory clock pins 11.0 to 15.2 ps after the registers at the stage, 30.2 to 38.0 routed; sign-off +5.32 ps setup, +1.22 ps hold
   * - tree-15
     - tree-14 with pads also judged on the units below them (not committed)
     - clock tree stage, stopped after the matching
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - loader and core taps 70.0 and 58.3 ps early
   * - tree-16
     - tree-15 with the taps matched before the gates (not committed)
     - clock tree stage, stopped after the matching
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - units from 272.0 to 416.4 ps against 369.2 ps
   * - tree-17
     - e503d84, on tree-14's clock tree database
     - global routing (runs/tree-17.rst)
     - -11.05 at global routing
     - -49.90 at global routing
     - memory inputs repaired against 15 ps more hold uncertainty
     - 0
     - not routed
     - 3,192 + 669 hold buffers
   * - rel-6
     - e503d84 (release 1.4)
     - GDS, sign-off, own checks, hand-off and release run (runs/rel-6.rst)
     - +5.30 (sign-off); -23.40 routed before the ECO stage, -11.05 at global routing
     - -49.90 at global routing
     - +6.04 (sign-off, both modes); memory inputs +6.57
     - 0
     - 0 (router); sign-off drc passes
     - 17,076 cell area; 125,585 cells; clock-pin slew 48.30 ps at TT

   * - rel-7
     - 6a1c495 (release 1.5's RTL, constraints and bench)
     - clock tree stage, stopped on an empty far-pin target (runs/rel-7.rst)
     - -148.87 after detailed placement (ideal clocks)
     - -37,704 after detailed placement
     - not read
     - not routed
     - not routed
     - 124,364 cells synthesized
   * - pre-1
     - de5fea5, on rel-7's placed database
     - global routing (runs/pre-1.rst)
     - -28.15 at global routing; -28.23 after the clock tree stage
     - -206.98 at global routing
     - +9.35 after the clock tree stage; 2,236 + 381 hold buffers
     - 0
     - not routed
     - memory clock pins 10.7 ps after the registers (planned 15.0)
   * - rel-8
     - 0eecd10 (release 1.5's closing run, resumed in a second session from its build folder)
     - GDS, sign-off, own checks, hand-off and release run (runs/rel-8.rst)
     - +5.31 (sign-off); +5.31 after the ECO stage (77 SLVT), -43.26 routed before it, -52.49 at
       global routing, -35.17 after the clock tree stage, -138.56 after detailed placement (ideal
       clocks)
     - -74.75 at global routing
     - +6.46 (sign-off, both modes, into bank a3); +6.60 at global routing; 1,951 + 298 hold buffers
     - 0
     - 0 (router); sign-off drc passes
     - 124,364 cells synthesized; clock-pin slew 46.96 ps at TT (ECO stage); memory clock pins
       8.5 ps after the registers (planned 15.0)
   * - rel-8r
     - 0eecd10 (rebuild of release 1.5 on a replaced machine)
     - GDS, sign-off, own checks and release run (runs/rel-8r.rst); every figure that rel-8 recorded repeats
     - +5.31 (sign-off); -43.26 routed before the ECO stage, -52.49 at global routing
     - -74.75 at global routing
     - +6.46 (sign-off, both modes)
     - 0
     - 0 (router); sign-off drc passes
     - 16,966.7 cell area; 124,150 cells; clock-pin slew 46.96 ps at TT; ``clk`` insertion 296.0 ps
       mean at SS, 76.4 ps spread

runs/macro-power.rst derives the memories' power figures for the drop analysis from their Liberty views
and the specification. It is a calculation, not a run of the flow, and has no row.
