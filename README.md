# strsort: the Batangas-SRT string sort engine

strsort sorts a batch of up to 1,024 null-terminated strings in host memory by multikey quicksort and
writes the sorted pointer array back. It reads and writes memory through an AXI4 master (256-bit data,
40-bit addresses) and is controlled through an AHB-Lite slave with a done interrupt. Four partition
lanes classify four records a cycle against a median-of-three pivot, a write compactor packs the three
classes into the other of two ping-pong record buffers, and a sequencer keeps the descriptor stack.
The block is implemented flat in ASAP7 at a 1.0 GHz core clock, with eight 256x128 record banks and a
32x46 stack SRAM. The specification is doc/specification.rst and the ports and registers are in
doc/interface.rst.

<img src="runs/rel-3.png" width="420" alt="routed strsort">

The picture is the routed block of rel-3: buffer A's four banks in the south-west, buffer B's in
the south-east, the stack at the centre of the south edge, the AXI pins on the north edge and the
AHB and test pins on the west edge.

## Status

Release 1.2 is commit b32357f, built by run rel-3: `make signoff SIGNOFF_ARGS=--record` on a clean
checkout into an empty build folder, then `make handoff` and `signoff run --release` on its final
database (runs/rel-3.rst). The first sign-off pass failed `drc` and `lvs` only, because a second
make of the final stage, started beside it for the layout picture, rewrote the GDS while they read
it. Sign-off then ran again on the same build folder with the same command and gave `SIGNOFF PASS
strsort: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`. The own
checks passed on the same database (`own-checks: 10 passed, 0 failed`). `make handoff` passed its
SDC read-back and its comparison (`compare: 38412 rows, 0 more than 0.5 ps optimistic, 0 more than
10 ps pessimistic, 0 not computed`). The release run gave `SIGNOFF PASS strsort: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, faults`. The release run saw an empty signoff/pending, so release 1.2 is signed off. The list now holds one
'tool:' row, `drc-windows`: the DRC window coverage that release 1.2 aimed at (95% of the die's
windows) cannot be reached with sign-off's draws (open items). Every figure in the table below is
taken from rel-3's reports.

Release 1.2 places every signal pin from a fixed plan (flow/pin_plan.toml, kept from release to
release), hands off late and early timing models per corner with a shift-mode set, writes each
mode's SDC with sign-off's reference registers, generates the bump sources from the final database,
and adds checks for what release 1.1 left to reading the RTL (`make bound-checks`, `make
crossing-check`, `make reset-path-check`, and `make gating-check` from the freeze commit). The
multicycle from `hresetn` into `clk` stays, with its premise checked on the netlist. Release 1.1 is
commit 1016965, built by run rel-2 (runs/rel-2.rst).

Release 1.1 adds clock gating to release 1.0 (commit b888cfe, run rel-1, runs/rel-1.rst), whose
idle and refetch-bound power missed their limits at 17.8% and 54.5%. The sequencer's data
registers, the refetch unit's item slots and event registers and the pointer loader are gated
(specification, section Clock gating; design review G1 to G13), and the clock tree uses smaller
cells (runs/power-2.rst, runs/power-3.rst). Rel-3 measures 7.0% idle and 34.5% refetch-bound.

RTL freeze: commit 927e77b. Its last RTL changes, each called for by a run of the first full pass,
took the depth character of the lanes and of the three pivot records off the SRAM read cycle and
split the write address carry (runs/place-4.rst, runs/full-1.rst, runs/freeze-1.rst). The only RTL
changes after it are the clock gating, called for by rel-1's power-ratio misses and reviewed first
(design review G1 to G13). Further changes need a review finding, a failing test or a report that
calls for them.

| Target | Specification | Measured | Run (rel-3 is commit b32357f) |
|---|---|---|---|
| Throughput, 1,024 random distinct 8-byte prefixes, 4 lanes, 200-cycle memory | at most 24,000 cycles | 14,093 cycles | rel-3 (bench) |
| Core clock, setup at SS with 5% OCV and 30 ps uncertainty | 1.0 GHz, no negative slack | +5.1 ps (sign-off); -54.7 ps on the routed wires before the ECO stage, -51.1 ps at global routing | rel-3 |
| Placement bar | WNS no worse than -50 ps at SS after placement | -41.7 ps, TNS -1,132 ps | runs/place-4.rst, commit 252e6c7 |
| Hold at FF, 8 ps uncertainty | no negative slack | +4.1 ps (sign-off, both modes) | rel-3 |
| Slew, capacitance, fanout | Liberty and SDC limits | pass (sign-off electrical) | rel-3 |
| Clock tree | clock-pin slew at TT at most 60 ps, port registers within 50 ps of the mean | 59.43 ps worst clock pin; port registers within 27.6 ps; insertion 484 ps mean at SS, 85 ps spread | rel-3 (sign-off clocks, scripts/clock_report.tcl) |
| Placed standard cells | about 125,000 synthesized at four lanes (the statement of work estimated 50,000) | 123,915 synthesized, 130,443 placed | rel-3 |
| SLVT share of cells | at most 28% | 0.06% (82 cells after the ECO stage) | rel-3 (ECO stage report) |
| Starting utilization | 52% | 52% at floorplan, 56.6% routed | rel-3 |
| Outline | 1.4 wide by 1 tall, die at most 53,000 um2 | die 272.0 by 194.3 um = 52,857 um2 (1.400 to 1); core 50,932 um2, macros 11,304 um2 | rel-3 |
| Full-load power | reported | 32.63 mW over the partition phase at TT (14.48 mW standard cells, 18.15 mW memory, an estimate); sign-off's distribute-sweep window 49.73 mW | rel-3 (power-ratio own check and sign-off) |
| Idle and refetch-bound power against full load | at most 15% and 45% | 7.0% and 34.5% | rel-3 (power-ratio own check) |
| Static IR drop at the measured full load | at most 2.4% per rail | 1.60% (11.2 mV) on VSS, 1.57% on VDD | rel-3 |
| DRC, routing | clean | clean (router over the whole die, and the deck on 345 of the 560 windows over sign-off's draw and ten further draws) | rel-3 |
| LVS, supply grid | clean, in one piece | pass (lvs and grid) | rel-3 |
| Scan chains | every chain shifts | 16 of 16 chains, and the chain report | scripts/scan_shift.py on rel-3 |
| Control outputs after reset | never unknown | 24 of 24 known | scripts/four_state.py on rel-3 |
| Memory BIST on the final netlist | every macro passes, and fails with INVERT | 9 of 9 macros pass March C- and fail with INVERT; with a stuck bit planted in bank b1, only bank b1 fails March C- (BIST_STATUS 0x0000_2006, the `make bist-fault` build) | scripts/bist_netlist.py on rel-3 |
| RTL line and branch coverage | 90% each | 99.4% lines, 98.5% branches | rel-3 (coverage) |
| Equivalence and gate simulation | final netlist equals the RTL | rtl, equiv and gatesim pass | rel-3 |

Power in the loads of the specification, generated by scripts/power_ratio.py (`make power-ratio`)
on rel-3's final netlist and extracted parasitics (memory power is an estimate):

| Load | Bench run and window (ns) | How the window was found | Standard cells (mW) | Memory, estimate (mW) | Total (mW) | Ratio to full load (limit) |
|---|---|---|---|---|---|---|
| Idle | `+test=workload`, before `workload_random`, 47 to 2046 | 500 `hclk` cycles after reset, before START. The monitor sees the sequencer idle with its data gate off, and every root and bank gate off. | 1.012 | 9.290 | 10.303 | 7.0% (15%) |
| Full (partition phase) | `+test=workload`, `workload_random`, 7089 to 16206 | Last R beat of the load to the rise of `irq`. The monitor sees every pass inside it and no state other than `LOAD`, `PASS`, `FINISH` and `IDLE`. | 14.477 | 18.149 | 32.626 | reference |
| Distribute sweep, 160 cycles (sign-off's power and IR window) | `+test=workload`, `workload_random`, 7409 to 7569 | 320 to 480 `clk` cycles after the last R beat of the load. The monitor places it in the first distribute sweep, with all eight banks accessed. | 18.206 | 30.726 | 48.933 | 125.8% (no limit) |
| Refetch-bound | `+test=workload`, `workload_refetch`, 37319 to 38169 | Longest stretch of string reads in flight after the load. The monitor sees `REFETCH`, with the datapath and loader gates off and the fetch and memory gates on. | 5.000 | 10.283 | 15.283 | 34.5% (45%) |

Open items:

- The clock tree is not balanced by structure. `clk` reaches its sinks at 484 ps at SS on average,
  with 85 ps between the earliest and the latest (scripts/clock_report.tcl on rel-3), and the gated
  branches are matched only by delay chains. Setup missed by 51.1 ps at global routing and by
  54.7 ps on the routed wires, and the ECO stage closed it with 80 SLVT swaps (runs/rel-3.rst).
  Hold at FF closes with 4.1 ps to spare, and the worst register clock pin reads 59.43 ps at TT,
  0.57 ps under the limit.
- The Liberty models of `make handoff` come as a late and an early view per corner and carry the
  block's derates. On rel-3's database all 38,412 compared figures lie 1.3 to 2.6 ps on the
  pessimistic side of the flat block (runs/rel-3.rst). They carry none of the block's path
  exceptions, their use with ideal clocks at the top was not compared, and writing and comparing
  them takes `make handoff` from 11 to about 30 minutes.
- The hand-off's shift-mode SDC refers `clk`'s port budgets to sign-off's register only when the
  ICG cells are timed as sign-off times them, without the condition on one fall arc. With the kit's
  libraries and `test_mode` at 1, OpenSTA disables the gates' rising arcs, so a top that times the
  shift SDC flat must read the same edited copies (runs/handoff-sdc-1.rst). The hand-off SDCs are
  written at SS only, while sign-off picks another reference register at TT and FF.
- The ECO stage repairs setup, hold and clock-pin slew by threshold voltage only. A miss on a path
  whose cells are all RVT already, such as an input port path, cannot be slowed that way, so the
  flow keeps 10 ps of extra input hold margin. `ECO=vt-hold` adds delay chains for such misses,
  routed in a crop of the block: on a copy of full-7's database it took hold from -8.16 to +3.13 ps
  in the flow's view with setup unchanged, but no sign-off has run on its result
  (runs/eco-hold-1.rst). Buffer repairs after routing (`ECO=route`) need a
  router that fits in the machine's memory: detailed routing peaks at about 40 GB of the 47
  (runs/route-mem-1.rst). In rel-2 it peaked at 41.3 GB (the router's own line 40.3 GB), which left
  5.7 GB of the machine free against the aim of 8 GB. The ECO stage no longer routes, so only
  detailed routing itself is short of that aim.
- The engine synthesizes to about 125,000 cells, well above the estimate of 50,000. Most of them
  serve the 17,500 scan flops of the fetch table, the pointer buffer and the writeback queue. With
  two lanes instead of four the count would fall by only about 640 flops, so `LANES` stays at 4.
- The stack's Liberty view alone gives 2.8 mW for an access every cycle against the
  specification's 1 mW, and sign-off takes no negative `macro_mw`, so power and IR count the stack
  high. Memory power rests on the kit's typical-only fakeram views and is an estimate.
- Sign-off's mutants check passes the default draw (29 of 30 and 19 of 20) and seeds 2, 3 and 4,
  and fails seed 5 with 22 of 30 caught against 26 (runs/mutants-1.rst). Seed 3 reaches 26, none to
  spare, with five batches that the bench builds in memory: two-beat string reads with a high byte
  in the first beat on every ID, writeback beats that wrap the queue, and a popped subarray whose
  first two pivot records have ended. By reading the RTL none of seed 5's eight survivors shows at
  the ports. A halt that meets a partition sweep is now tested at the ports. Mutants that no port
  shows are answered outside sign-off's bench by `make bound-checks` (in CI): checks bound into the
  handshakes, the sequencer, the datapath's gate, every clock gate, the lanes, the macro words, the
  write compactor's class counts and the reset state of three units (shown by a random start of the
  bist run), and a proof that BIST's `go` never meets a busy engine (runs/mutants-2.rst). Sign-off
  still counts those mutants as survivors. Eight survivors of seeds 3 to 5 (three in control logic)
  have no check and were not proved equivalent. One of them, the pointer loader's row gate, shows
  at the ports with batches whose pointer array starts 16 or 24 bytes into a 32-byte block, which
  the bench does not have.
- `make crossing-check` (in CI) measures every crossing's event path against the reset paths and
  fails on a copy of `pulse_sync` without the extra stage. No port shows that copy's fault, because
  every toggle that a reset clears reaches the output only while the destination's reset masks it,
  so the check is bound into the design outside sign-off's bench. It compares each event path with
  the longest reset path of any reset synchronizer, not only the foreign one.
- The fetch unit writes a table entry's pointer one cycle after the entry is allocated. This is safe
  because the first R beat of that ID reaches the table at least two cycles later (four at the
  shortest memory latency). `make fetch-check` (in CI) binds an assertion into the fetch unit and
  runs the bench with it, at the bench's read latency and at the shortest; it failed on a copy whose
  pointer write came three cycles late (runs/fetch-check-1.rst). Sign-off's bench may not reach
  inside the design, so the assertion is not part of sign-off's bench or of gate simulation.
- The clock gates added after the RTL freeze (the sequencer's data gate, the fetch unit's item slot
  and event gates, the pointer loader's root gate) are checked by `make gating-check`, which takes the RTL of the freeze commit 927e77b from the
  repository's history and is one of the own checks. It fails in a clone without that history,
  and is not in CI. It runs the bench beside the frozen RTL, comparing every output in every cycle, and again with
  the new gates held open, where no register behind them may change at an edge whose enable is low.
  It also confirms that the review run's 13 halts meant for REFETCH came there. Sign-off's bench
  runs the same halts but checks them only at the ports, where an abort that loses `halt` in
  REFETCH leaves no mark (design review G11).
- CI took 28.6 min on a clean clone beside a flow run, against the specification's aim of 20 min;
  global placement of the 125,000 cells takes 12 of them (runs/ci-1.rst). On commit 306f69c, with
  an empty HOME beside two flow runs, it took 24.0 min (`ci: 11 passed, 0 failed`). With the bench
  steps beside the flow it took 18.2 min on b32357f with the lanes, beside one flow run at 8
  threads (runs/ci-2.rst). The flow through global placement, 16.5 min of that run, is the critical
  path. On commit 9060ccc with the `drc-windows` row in signoff/pending, beside rel-3's release run,
  hand-off and DRC draws, CI took 23.2 min (`ci: 11 passed, 0 failed`), with the flow lane at
  22.9 min.
- Hold at FF closed with 0.9 ps in full-7, on `scan_in[3]` into a chain head whose cells were all
  RVT, so that the ECO stage could not slow it. In rel-3 the same input keeps +8.7 ps at the ports
  (`scan_in[11]` is the worst), but a hold miss on such a path still has no repair after routing.
- Sign-off's drc checks a draw of 112 of the die's 560 windows. Over its draw and ten further
  seeds (`make drc-draws`, `make drc-windows`) the deck ran on 345 of the 560 windows of rel-3's
  die, all clean, against the 95% that release 1.2 aimed at. The draws come from about 345 windows,
  none over the eight banks, so more seeds cannot close the gap, and the row `drc-windows` in
  signoff/pending says so with a 'tool:' reason. The router's check covers the whole die with 0
  violations and stands in for the windows the deck never reached; the rules that the deck adds to
  the router's remain unchecked there (runs/rel-3.rst).

## Using the repository

The test command, which CI runs from a clean checkout, is

    make ci

It runs the reference model's self-test, `signoff run signoff/strsort.toml --only
lock,design,bench,coverage,mutants`, the fetch table assertion (`make fetch-check`), the checks bound into the design and the BIST go proof (`make bound-checks`), the crossing path
check (`make crossing-check`), the power windows against the engine's state (`make power-windows`), and the flow
through global placement (`make global-place`), whose database is legalized without repair
(flow/ci_legalize.tcl). On that database it runs `scripts/check_floorplan.py`, `make grid`
(scripts/grid_check.tcl: every shape and supply pin of VDD and VSS connected, which fails on
full-2's placement), the pin plan (`make pin-check`), the fan-out of `hresetn` (`make
reset-path-check`) and `signoff run --early`, each with `CHECK_DB=ci_placed.odb`. The steps
before the flow run beside it in a lane of their own, and the checks on the placed database run in
two lanes once the flow has passed (scripts/ci_lanes.py). Each step's log is in build/strsort/ci
and is printed whole, in step order, with the step's seconds on its `ci:` line. A step that fails,
cannot start or runs past `CI_STEP_LIMIT` (2,400 s) fails the CI, which closes with `ci: N passed,
M failed`.

The flow's stages are `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco` and `final`
(GDS). The ECO stage (flow/eco.mk) extracts the routed database as sign-off does
(flow/eco_extract.tcl) and swaps threshold voltages on the paths under its setup and hold targets
(flow/eco_vt.tcl), which moves no cell and changes no wire. `ECO=vt-hold` adds delay chains at the
load pins of endpoints still under the hold target, routed in a cropped copy of the block and copied
back (flow/eco_hold.tcl, flow/eco_hold_route.py, flow/eco_hold_finish.tcl, runs/eco-hold-1.rst).
It was tested on a copy of full-7's database only, not through sign-off. `ECO=route` selects the older repair
with buffers and a new route, which does not fit in the machine's memory, and `ECO=off` passes the
routed database on as it is. `make signoff` builds through `final` and runs the whole sign-off,
`signoff run signoff/strsort.toml`, in both modes (`SIGNOFF_ARGS=--record` renews
runs/signoff.csv), then `make own-checks`: the scan shift simulation (`scan-shift`), the four-state
reset simulation (`four-state`), the memory BIST on the final netlist (`bist`), idle and
refetch-bound power against full load (`power-ratio`), insertion delay and skew per clock branch
(`clock-report`), the outline, utilization and SLVT share (`layout-figures`), the pins against the
plan (`pin-check`), the bump sources against the final database (`bump-check`), the fan-out of
`hresetn` (`reset-path-check`) and the clock gates against the frozen RTL (`gating-check`). `make handoff`
writes the integrators' views from the final stage's results (GDS, netlists with and without
supplies, LEF abstract, late and early Liberty views at SS, TT and FF for the functional and the
shift mode, SPEF, and the SDC of each mode) into build/strsort/handoff, reads them back and
compares the models with the flat block (runs/handoff-4.rst); doc/integration.rst is written for the integrators. Other targets: `make
report` (placed timing), `make stage-report STAGE_DB=4_cts.odb` (functional timing of a stage's
database), `make stage-power STAGE_DB=4_cts.odb` (the power ratios of a placed or clock tree
database on wires estimated from placement, for comparing changes before routing), `make image` and `make final-image` (layout pictures), `make bist-fault` (BIST with a
stuck bit planted in bank b1). Outputs go to build/, and a stage reruns only when the content of
its inputs changes. Every stage runs at 8 threads (`THREADS` in the Makefile), since the placer,
repair and router repeat their results only at one thread count. Detailed routing of the full
block runs with jemalloc (Debian's libjemalloc2) and peaks at about 40 GB of memory: run nothing
else large beside it.

Required tools, as installed on the build machine: the `signoff` command (the project's sign-off,
configured in signoff/strsort.toml with the specification's limits in signoff/strsort.limits.toml),
OpenROAD-flow-scripts with its ASAP7 platform ($FLOW_HOME), OpenROAD and OpenSTA (`sta`, for the handoff timing models and read-back), KLayout, Yosys with read_slang,
Verilator, Icarus Verilog, SymbiYosys (`sby`, with `yosys-abc`), GNU make, Python 3 (standard library only) and jemalloc (libjemalloc2, for
detailed routing).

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
