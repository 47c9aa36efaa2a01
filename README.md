# strsort: the Batangas-SRT string sort engine

strsort sorts a batch of up to 1,024 null-terminated strings in host memory by multikey quicksort,
reading and writing memory through an AXI4 master and controlled through an AHB-Lite slave with a
done interrupt. Four partition lanes classify four records a cycle against a median-of-three pivot.
The block is laid out flat in ASAP7 at 1.0 GHz, with eight 256x128 record banks and a 32x46 stack
SRAM. The strsort specification, interface and integration documents are in doc/, the last with
the power of each load, the insertion delay and the margins that a top must leave.

<img src="runs/rel-8-final.png" width="420" alt="routed strsort, cells coloured by unit">

The picture is the final database of rel-8, drawn by the scripts of `make final-image`: buffer A's
four banks in the south-west, buffer B's in the south-east, the stack at the centre of the south
edge, the standard cells coloured by unit, the AXI pins on the north edge, the AHB and test pins on
the west edge, and the `clk` trunk from its pin to the root gates, the taps and the memory branch.

## Status

Release 1.5 is commit 0eecd10, built by run rel-8 from a clean checkout into an empty build folder
(runs/rel-8.rst). The run took two working sessions: it was ended by hand during detailed routing
on 27 December, and on 28 December a clean clone of the same commit resumed it from its build
folder, whose stages up to global routing printed `inputs unchanged`. Sign-off gave `SIGNOFF PASS
strsort: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`, the own
checks passed 10 of 10, `make handoff` compared 38,412 rows with none out of bounds, and the release
run gave `SIGNOFF PASS strsort: 29 passed` with an empty signoff/pending. The build folder and logs
of rel-8 were lost with the machine afterwards. Run rel-8r rebuilt commit 0eecd10 from a clean
checkout into an empty build folder on the replacing machine (runs/rel-8r.rst): every figure that
rel-8 recorded, from placement through the ECO stage to sign-off's 23 recorded figures, came out the
same, sign-off passed again and the own checks passed 10 of 10, so the figures below that rel-8 did
not copy are rel-8r's. Releases 1.4 (commit e503d84, rel-6), 1.3 (commit 326e661, rel-5) and 1.2
(commit b32357f, rel-3) stay buildable from their commits.

Release 1.5 changed the RTL, the functional SDC, the bench and the flow. The handshakes' held data
has no reset, so a batch end, BIST end or START already crossing when its source half is reset
arrives with its own causes, FAIL bits or configuration (rtl/handshake.sv; specification, section
Clocks and crossings). The functional SDC bounds the eight event toggles into their synchronizers
and `rst_n` into the `hclk` reset synchronizer at 0.5 ns and gives `hresetn` three core cycles into
`clk`, and the specification's section Minimum lengths derives both reset lengths from these bounds.
The resets run sweeps `rst_n` through the batch-end and BIST-end crossings; it fails on release
1.4's RTL and passes on release 1.5's. The
clock tree stage mends a far-pin group without sibling registers (commit de5fea5; rel-7 stopped on
it, runs/rel-7.rst), and the floorplan takes the die from the pin plan's outline (commit ac23f96).
At sign-off, setup at SS is +5.31 ps on `u_read_aligner.pivot_depth[1]` to `equal_final`, after the
ECO stage took it from -43.26 ps on the routed wires with 77 SLVT cells, and hold at FF is +6.46 ps
into bank a3.

After release 1.5, main changed the documents only: BUSY's fall at the fourth or fifth `hclk` edge
after `rst_n` rises is stated for an `rst_n` low period that an `hclk` edge saw (specification,
section Minimum lengths; integration notes, section Resets; interface, section Requests that meet),
the specification's section Minimum lengths gives rel-8's figures for the `hresetn` path in place
of the development run pre-1's (runs/rel-8.rst), and the integration notes and the specification's
section Clock tree give release 1.5's clock, power and drop figures from rel-8r, with the change of
`clk` insertion from release 1.4 to 1.5 that a top must take (38.1 ps earlier at SS, 28.2 ps at
FF; integration notes, section Clocks).

The clock tree and global routing settings are release 1.4's: the clock tree's non-leaf nets are
routed on M5 and M6 with a matching estimate, the far-pin groups hang higher in their branches
(runs/tree-trace-1.rst), and global routing's repair reads hold into the memories 15 ps stricter,
since the memory clock pins land later at FF than that stage estimates (runs/tree-17.rst).

| Target | Specification | Measured | Run (rel-8 and its rebuild rel-8r are commit 0eecd10, release 1.5) |
|---|---|---|---|
| Throughput, 1,024 random distinct 8-byte prefixes, 4 lanes, 200-cycle memory | at most 24,000 cycles | 14,093 cycles | workload run on a clean clone of 0eecd10 (`make power-windows`, runs/rel-8.rst) |
| Core clock, setup at SS with 5% OCV and 30 ps uncertainty | 1.0 GHz, no negative slack | +5.31 ps (sign-off); -43.26 ps on the routed wires before the ECO stage, -52.49 ps at global routing | rel-8 |
| Placement bar | WNS no worse than -50 ps at SS after placement | -41.7 ps, TNS -1,132 ps | runs/place-4.rst, commit 252e6c7 |
| Hold at FF, 8 ps uncertainty | no negative slack | +6.46 ps (sign-off, both modes), into bank a3 | rel-8 |
| Slew, capacitance, fanout | Liberty and SDC limits | pass (sign-off electrical) | rel-8 |
| Clock tree | clock-pin slew at TT at most 60 ps, port registers within 50 ps of the mean | 46.96 ps worst clock pin; port registers within 19.2 ps; insertion 296.0 ps mean at SS, 268.8 to 345.2 ps | rel-8r (sign-off clocks and timing) |
| Placed standard cells | about 125,000 synthesized at four lanes (the statement of work estimated 50,000) | 124,355 synthesized, 124,150 placed | rel-8 and rel-8r |
| SLVT share of cells | at most 28% | 0.06% (77 cells after the ECO stage) | rel-8 (ECO stage) |
| Starting utilization | 52% | 52% at floorplan, 55.7% routed | rel-8r |
| Outline | 1.4 wide by 1 tall, die at most 53,000 um2 | die 272.033 by 194.303 um = 52,857 um2 (1.400 to 1), the pin plan's outline; pin check passes | rel-8 |
| Full-load power | reported | 32.64 mW over the partition phase at TT (14.49 mW standard cells, 18.15 mW memory, an estimate); sign-off's distribute-sweep window 50.06 mW | rel-8r (power-ratio own check) and rel-8 (sign-off) |
| Idle and refetch-bound power against full load | at most 15% and 45% | 6.0% and 32.8% | rel-8 (power-ratio own check) |
| Static IR drop at the measured full load | at most 2.4% per rail | 1.59% (11.2 mV) on VSS, 1.57% on VDD | rel-8r |
| DRC, routing | clean | clean: router 0 violations over the whole die, and the deck on 238 of the 560 windows over sign-off's draw and seeds 2 and 3 | rel-8 and rel-8r (router), rel-8r (deck) |
| LVS, supply grid | clean, in one piece | pass (lvs and grid) | rel-8 |
| Scan chains | every chain shifts | 16 of 16 chains, and the chain report | scripts/scan_shift.py on rel-8 |
| Control outputs after reset | never unknown | 24 of 24 known | scripts/four_state.py on rel-8 |
| Memory BIST on the final netlist | every macro passes, and fails with INVERT | 9 of 9 macros pass March C- and fail with INVERT (rel-8); with a stuck bit planted in bank b1, only bank b1 fails March C- (BIST_STATUS 0x0000_2006, the `make bist-fault` build on rel-8r) | scripts/bist_netlist.py |
| RTL line and branch coverage | 90% each | 99.4% lines (1,523 of 1,532), 98.5% branches (580 of 589) | sign-off's coverage check on a clean clone of 0eecd10 (runs/rel-8.rst); rel-8's own coverage check passed |
| Equivalence and gate simulation | final netlist equals the RTL | rtl, equiv and gatesim pass | rel-8 |
| Reset-path bounds | the specification's bounds (section Minimum lengths) | met: `hresetn` slack 724.7 ps at SS, the other eight paths 209.0 ps or more; insertion difference 177.2 ps at SS | scripts/reset_bounds.tcl on rel-8's SPEF |

Open items:

- A closing run did not fit one working session on rel-8's machine: rel-8 took 2 h 39 min to
  detailed routing's start and 4 h 27 min in it, with every stage 1.6 to 2.3 times as long as on
  rel-6. On the machine that replaced it, rel-8r took 3 h 53 min from an empty folder to the GDS and
  4 h 24 min to sign-off's verdict (runs/rel-8r.rst). The flow does not depend on either: a run is
  carried across sessions in its build folder, whose stages are skipped when their inputs' content is
  unchanged, and a lost folder means a rebuild.
- The margin that the specification derives for `hresetn`'s minimum length (section Minimum lengths)
  depends on how much later `clk` reaches the core's reset synchronizer than `hclk` reaches the AHB
  registers, which no limit bounds (177.2 ps at SS on rel-8, about 0.20 ns of margin left before the
  skew; a difference of 0.38 ns leaves none), and the clean capture of a one-cycle `hresetn` rests
  on the path's measured delay (186.0 ps at SS on rel-8), not on its bound.
- The clock tree's aims (specification, section Clock tree, Figures) are partly missed on release
  1.5's layout (rel-8r): `clk` insertion 296.0 ps mean at SS meets its 320, but 76.4 ps lie between
  the earliest and the latest register against 50, 40 registers (the memory BIST's, the write
  compactor's class counts) come later than the earliest plus 65 ps, and six bank clock pins and the
  stack's miss the memory offset at SS (banks +24.2 to +32.5 ps after the registers' mean against 15
  planned within 10, stack +3.8 ps; all nine meet it at FF). The branches' routed means were not
  compared with the clock tree stage's estimate on release 1.5. On rel-6 the stage estimated the
  memory pins about 20 ps early at SS (runs/rel-6.rst), and the hold side is covered by global
  routing's 15 ps hold margin into the memories (runs/tree-17.rst), not fixed at the cause.
- The block's worst setup path on rel-8, +5.31 ps at SS, runs from `u_read_aligner.pivot_depth[1]`
  through the pivot comparison to `equal_final`. It read -52.49 ps at global routing, where the clock
  tree put its launching register 64 ps later than its capture, and only the ECO stage's SLVT swaps
  closed it (runs/rel-8.rst); the 64 ps that the tree costs the path was not mended at its cause.
- `ECO=vt-hold` ran once on rel-5's routed database (runs/eco-hold-2.rst): sign-off's timing reads setup +5.57 ps and hold +7.98 ps, but its whole-block router check needs over 12 GB and its cropped route left four M4 end-of-line markers against an untouched neighbour, so it is not signed off, and a hold miss on an all-RVT path after routing still has no signed-off repair.
- Sign-off's mutants check catches 22 of 30 on seed 5, under its bar of 26; each of the eight survivors has a reason from the specification or a proof, and none can be caught by a bench of the specified interface (runs/mutants-3.rst). The default draw and seeds 2, 3, 4 and 6 pass (29, 27, 27, 27 and 28 of 30).
- The Liberty models carry no path exceptions and were not compared under ideal clocks (runs/handoff-4.rst).
- The shift SDC needs sign-off's edited ICG cells, and the hand-off SDCs are SS only (runs/handoff-sdc-1.rst).
- Detailed routing peaks at 40.9 GB on rel-8 and rel-6 (40.8 GB on rel-5), against the aim of 39, and `ECO=route` does not fit (runs/rel-6.rst, runs/route-mem-1.rst).
- The engine synthesizes to 124,355 cells (rel-8; 123,915 on rel-6) against the estimate of 50,000, mostly scan flops of the fetch table, pointer buffer and writeback queue (runs/place-1.rst).
- The stack counts 2.8 mW against the specification's 1 mW, and memory power is an estimate (runs/macro-power.rst).
- CI misses its aim of 20 min: from a clean clone with an empty HOME and no flow run beside it it took 2,053 s on commit 5d81f35 (pin check failed) and 2,119 s on commit ac23f96 (`ci: 12 passed, 0 failed`), the flow lane's synthesis and placement step taking about 1,850 s of it, against 20 min 9 s on commit 6d431e4 beside rel-6's detailed routing (runs/rel-6.rst). Most of that step is global placement: on ac23f96 its log reads 1,109 s at 183% CPU, of which nine routability-driven iterations, each reverting to the placer's snapshot, took the weighted congestion from 1.0403 to 1.0099 before the loop ended (rel-7's same step on the old die: twelve iterations, 1,433 s). Why the congestion starts higher than on release 1.4's netlist was not traced, and no setting was changed. CI on commit 971ccb9, run after that landing, passed in 2,168 s.
- The DRC deck has checked 238 of the die's 560 windows on release 1.5's layout (rel-8r: sign-off's
  draw and seeds 2 and 3, all clean; rel-6: 345 with ten seeds). The other 322 windows were
  never drawn; there the router's check (0
  violations over the whole die) stands in, and the rules that the deck adds to the router's stay
  unchecked.

## Releases

| Release | Commit | Run | What changed |
|---|---|---|---|
| 1.0 | b888cfe | rel-1 (runs/rel-1.rst) | first release, with idle and refetch-bound power at 17.8% and 54.5%, over their limits |
| 1.1 | 1016965 | rel-2 (runs/rel-2.rst) | clock gating and smaller clock tree cells (runs/power-3.rst) |
| 1.2 | b32357f | rel-3 (runs/rel-3.rst) | fixed pin plan, late and early models, SDCs on sign-off's registers, bump sources, bound, crossing and reset path checks |
| 1.3 | 326e661 | rel-5 (runs/rel-5.rst) | clock tree by plan: trunk, taps and memory branch, 3,422 hold buffers against 9,059, insertion 325 ps against 477 at SS; hold +6.0 ps, clock-pin slew 52.64 ps (runs/tree-2.rst, runs/rel-4.rst) |
| 1.4 | e503d84 | rel-6 (runs/rel-6.rst) | bench of twelve runs that reaches the row gate, bit 20 and every address bit 39:5 (runs/mutants-3.rst); clock nets on M5 and M6, far groups hung higher, spread 90.3 ps against 125.4, clock-pin slew 48.30 ps; global routing's hold margin into the memories (runs/tree-17.rst) |
| 1.5 | 0eecd10 | rel-8 (runs/rel-8.rst) | handshakes' held data without reset, so a completion or START crossing a reset arrives with its own data; SDC bounds of 0.5 ns on the eight event toggles and on `rst_n` into the `hclk` synchronizer and a setup multicycle of 3 from `hresetn`, with the reset lengths derived from them; resets run sweeping `rst_n` through the end crossings; clock tree stage mend for a far-pin group without sibling registers; floorplan on the pin plan's outline |

The RTL is frozen at commit 927e77b (runs/freeze-1.rst). Its later changes are the clock gates of
release 1.1 and, in release 1.5, the handshake's held data without reset, which the gating check
takes into its frozen reference (`GATING_MENDED`). Release 1.3 changed the flow only: its RTL, constraints, sign-off configuration and pin plan are
release 1.2's, and tb/ gained the locked bench's four check modules. Release 1.4 changed tb/ and the
flow; its RTL, constraints, sign-off limits and pin plan are release 1.3's.

## Using the repository

The test command, which CI runs from a clean checkout, is

    make ci

It runs the model's self-test, sign-off's lock, design, bench, coverage and mutants checks, the
fetch, bound and crossing checks, the power windows, the gating check against the freeze commit,
and the flow through global placement with its floorplan, grid, pin, `hresetn` and early sign-off
checks, in three lanes (runs/ci-2.rst). The gating check needs the freeze commit 927e77b in the
clone's history.

| Target | Use |
|---|---|
| `make synth` `floorplan` `place` `cts` `grt` `route` `eco` `final` | flow stages to GDS |
| `make signoff` | `final`, the whole sign-off in both modes, then the own checks (`SIGNOFF_ARGS=--record` renews runs/signoff.csv) |
| `make own-checks` | scan, four-state, BIST, power ratio, clock, layout, pin, bump, reset path and gating checks |
| `make handoff` | integrators' views under build/, read back and compared with the flat block |
| `make drc-draws` `drc-windows` | further drc draws and their window coverage |
| `make report` `stage-report` `stage-power` | timing and power of a stage |

The ECO stage of the release flow is `ECO=vt` (flow/eco.mk). The other settings stay in the tree,
outside the release flow and CI: `ECO=vt-hold` last ran with the scripts of commit b27d6ac on
release 1.3's routed database (runs/eco-hold-2.rst), and `ECO=route` has never run to its end (its
router was stopped for memory in run full-2, runs/full-2.rst). Release 1.5's layout needs neither.

Stages run at 8 threads (`THREADS`), because the placer, repair and router repeat their results only
at the same thread count. Detailed routing needs about 41 GB (40.9 GB on rel-6 and rel-8).

Required tools, as installed on the build machine: the `signoff` command (the project's sign-off,
configured in signoff/strsort.toml with the specification's limits in signoff/strsort.limits.toml),
OpenROAD-flow-scripts with its ASAP7 platform ($FLOW_HOME), OpenROAD and OpenSTA (`sta`, for the
handoff timing models and read-back), KLayout, Yosys with read_slang, Verilator, Icarus Verilog,
SymbiYosys (`sby`, with `yosys-abc`), GNU make, Python 3 (standard library only) and jemalloc
(libjemalloc2, for detailed routing).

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
| doc/ | specification, interface, integration notes and design review |
| runs/ | table of runs and a record of each |
