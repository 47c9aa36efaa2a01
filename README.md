# strsort: the Batangas-SRT string sort engine

strsort sorts a batch of up to 1,024 null-terminated strings in host memory by multikey quicksort and
writes the sorted pointer array back. It reads and writes memory through an AXI4 master (256-bit data,
40-bit addresses) and is controlled through an AHB-Lite slave with a done interrupt. Four partition
lanes classify four records a cycle against a median-of-three pivot, a write compactor packs the three
classes into the other of two ping-pong record buffers, and a sequencer keeps the descriptor stack.
The block is implemented flat in ASAP7 at a 1.0 GHz core clock, with eight 256x128 record banks and a
32x46 stack SRAM. The specification is doc/specification.rst and the ports and registers are in
doc/interface.rst.

<img src="runs/full-2.png" width="420" alt="routed strsort">

The picture is the routed block of full-2: buffer A's four banks in the south-west, buffer B's in
the south-east, the stack at the centre of the south edge, the AXI pins on the north edge and the AHB
and test pins on the west edge.

## Status

The block is not signed off. The second full pass, full-2, laid out the frozen RTL (commit
927e77b) with the flow of commit c0988c4 from an empty build folder, reached GDS with no router
violation and a clean DRC deck, and went through a whole sign-off run in both modes with `make
signoff SIGNOFF_ARGS=--record` (runs/full-2.rst). Its misses stand in signoff/pending with figure
and cause:

- Seven row pieces between banks b1 and b2 have no VDD via, and bank b2's clock gate sits in
  them: grid and LVS fail, and the VDD drop could not be solved (VSS: 1.74%).
- Without the ECO stage, setup misses by 51.3 ps (75 endpoints), hold by 9.5 ps (34 scan inputs),
  slew on 17 pins (359 ps), one port register by 83 ps and clock-pin slew on 5 pins (65.8 ps at
  TT). The ECO stage's repairs met setup, hold and the port register on the extracted wires, but
  its router ran out of the machine's memory, so the stage is off by default.

RTL freeze: commit 927e77b. The last RTL changes, each called for by a run of the first full pass,
took the depth character of the lanes and of the three pivot records off the SRAM read cycle and
split the write address carry (runs/place-4.rst, runs/full-1.rst, runs/freeze-1.rst). Changes to
the RTL after this commit need a review finding, a failing test or a report that calls for them.

| Target | Specification | Measured | Run and commit |
|---|---|---|---|
| Throughput, 1,024 random distinct 8-byte prefixes, 4 lanes, 200-cycle memory | at most 24,000 cycles | 14,093 cycles | full-2 sign-off (bench), RTL 927e77b |
| Core clock, setup at SS with 5% OCV and 30 ps uncertainty | 1.0 GHz, no negative slack | -51.3 ps, 75 endpoints, TNS -0.70 ns (sign-off, no ECO); -3.1 ps at global routing | runs/full-2.rst, flow d5dbd7a |
| Placement bar | WNS no worse than -50 ps at SS after placement | -41.7 ps, TNS -1,132 ps | runs/place-4.rst, commit 252e6c7 |
| Hold at FF, 8 ps uncertainty | no negative slack | -9.5 ps, 34 scan inputs (sign-off, no ECO) | runs/full-2.rst |
| Slew, capacitance, fanout | Liberty and SDC limits | 17 pins over 320 ps at SS, worst 359 ps; capacitance and fanout pass | runs/full-2.rst |
| Clock tree | clock-pin slew at TT at most 60 ps, port registers within 50 ps of the mean | 65.8 ps on 5 of 17,608 pins; one port register (hresetn synchronizer) at 83.2 ps at SS; insertion 544 ps mean at SS, 133 ps spread | runs/full-2.rst |
| Placed standard cells | about 125,000 synthesized at four lanes (the statement of work estimated 50,000) | 124,664 synthesized, 130,587 routed; far above, see Open items | runs/full-2.rst |
| SLVT share of cells | at most 28% | 0% (130,587 cells: 21.9% LVT, 78.1% RVT) | scripts/layout_figures.tcl on full-2 |
| Starting utilization | 52% | 52% at floorplan, 54.5% placed, 56.7% routed | runs/full-2.rst |
| Outline | 1.4 wide by 1 tall, die at most 53,000 um2 | die 272.2 by 194.4 um = 52,913 um2 (1.400 to 1); core 50,962 um2, standard cells 17,462 um2, macros 11,304 um2 | scripts/layout_figures.tcl on full-2 |
| Full-load power | reported | 50.65 mW (sign-off, partition phase, TT, banks at 3.5 mW) | full-2 sign-off |
| Idle and refetch-bound power against full load | at most 15% and 45% | 14.9% and 44.0% | scripts/power_ratio.py on full-2 |
| Static IR drop at the measured full load | at most 2.4% per rail | VSS 1.74%; VDD not solved (grid miss); 1.82% and 1.80% with this grid on full-1's layout | runs/full-2.rst, runs/ir-1.rst |
| DRC, routing | clean | clean (router and deck) | full-2 sign-off |
| LVS, supply grid | clean, in one piece | VDD open at seven row pieces between banks b1 and b2 | full-2 sign-off |
| Scan chains | every chain shifts | 17 of 17 (16 chains and the report) | scripts/scan_shift.py on full-2 |
| Control outputs after reset | never unknown | 24 of 24 known | scripts/four_state.py on full-2 |
| RTL line and branch coverage | 90% each | 99.4% lines, 98.4% branches | full-2 sign-off (coverage) |
| Equivalence and gate simulation | final netlist equals the RTL | rtl, equiv and gatesim pass on the frozen RTL | full-2 sign-off |

Open items:

- The supply grid misses VDD at seven row pieces between banks b1 and b2 (x 224.0 to 227.3 um,
  y 86.4 to 88.3 um), where the channel blockage stops at the banks' top edge but the halos reach
  2 um higher: the only M5 VDD strap there overlaps the rows by 12 nm and gets no via. Bank b2's
  clock gate was legalized into them. flow/macros.tcl now extends the blockage to the halos' top
  edge: a floorplan of the same netlist then has no row narrower than 10 um (42 in full-2's
  floorplan, six channels of seven rows). No placed or routed run has the fix yet.
- The ECO stage (flow/eco.tcl, flow/port_taps.tcl, flow/eco_route.tcl) is off by default: in
  full-2 its repairs met setup (+0.04 ps), hold (+10.01 ps), the 6 slew nets and the port register
  on the extracted wires, but the router's first pass on the repaired database reached 49 GB and
  was killed. Detailed routing of the whole block peaks at 45.8 GB of the machine's 47; a router
  run that fits (routing only the changed region, or fewer workers) has not been found.
- Setup lost 48 ps from global routing to the routed wires in full-2; no repair ran after
  detailed routing.
- Clock-pin slew at TT is 65.8 ps on 5 pins of one writeback leaf whose sinks lie up to 60 um from
  its buffer; no step splits such leaves.
- The engine synthesizes to about 125,000 cells, well above the estimate of 50,000. Most of them
  serve the 17,500 scan flops of the fetch table, the pointer buffer and the writeback queue. With
  two lanes instead of four the count would fall by only about 640 flops, so `LANES` stays at 4.
- The stack's Liberty view alone gives 2.8 mW for an access every cycle against the
  specification's 1 mW, and sign-off takes no negative `macro_mw`, so power and IR count the stack
  high. Memory power rests on the kit's typical-only fakeram views and is an estimate.
- One mutant survives, in the data register of the BIST-done handshake: it changes the register only
  in a window in which nothing reads it, so no port shows it.
- That every event path of a crossing is one flop longer than the foreign reset's path rests on
  reading the RTL: a copy without the extra stage passed the unit tests, because the handshake's own
  masked stage covers it.
- The fetch unit writes a table entry's pointer one cycle after the entry is allocated. This is safe
  because the first R beat of that ID reaches the table at least three cycles after allocation, but
  no assertion checks it.
- The timing-driven placer reports a worst slack of -2.2 ns in the flow's SDC, where the test
  controls are free; that path has not been read.

## Using the repository

The test command, which CI runs from a clean checkout, is

    make ci

It runs the reference model's self-test, `signoff run signoff/strsort.toml --only
lock,design,bench,coverage,mutants`, the flow through placement with `scripts/check_floorplan.py` on
the placed database, and `signoff run --early` on that database.

The flow's stages are `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco` and `final`
(GDS). The ECO stage's repairs and routing run only with `ECO=on`; by default the routed database
goes to `final` as it is (see Open items). `make signoff` builds through `final` and runs the whole sign-off, `signoff run
signoff/strsort.toml`, in both modes (`SIGNOFF_ARGS=--record` renews runs/signoff.csv), then `make own-checks`: the scan shift simulation
(`scan-shift`), the four-state reset simulation (`four-state`), idle and refetch-bound power against
full load (`power-ratio`), insertion delay and skew per clock branch (`clock-report`) and the outline,
utilization and SLVT share (`layout-figures`). Other targets: `make report` (placed timing), `make
stage-report STAGE_DB=4_cts.odb` (functional timing of a stage's database), `make image` and `make
final-image` (layout pictures). Outputs go to build/, and a stage reruns only when the content of its
inputs changes. Every stage runs at 8 threads (`THREADS` in the Makefile), since the placer, repair and router
repeat their results only at one thread count. Detailed routing of the full block peaks at about 46 GB
of memory: run nothing else large beside it.

Required tools, as installed on the build machine: the `signoff` command (the project's sign-off,
configured in signoff/strsort.toml with the specification's limits in signoff/strsort.limits.toml),
OpenROAD-flow-scripts with its ASAP7 platform ($FLOW_HOME), OpenROAD, Yosys with read_slang,
Verilator, Icarus Verilog, GNU make and Python 3 (standard library only).

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog, one module per file; top `strsort` |
| tb/ | self-checking top-level bench (Verilator), and the scan shift and four-state benches |
| model/ | Python reference model, cycle estimate and case generator |
| tests/cases/ | bench inputs generated by model/cases.py |
| constraints/ | SDC for the `func` and `shift` modes, and the flow's SDC |
| flow/ | synthesis, scan, floorplan, macro, pin, power-grid, clock tree, routing and ECO scripts and the flow settings |
| scripts/ | floorplan and scan checks, gate-level simulations, power, clock and layout figures, bump sources |
| signoff/ | sign-off configuration, limits, bump sources and the pending list |
| doc/ | specification, interface and design review |
| runs/ | table of runs and a record of each |
