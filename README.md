# strsort: the Batangas-SRT string sort engine

strsort sorts a batch of up to 1,024 null-terminated strings in host memory by multikey quicksort and
writes the sorted pointer array back. It reads and writes memory through an AXI4 master (256-bit data,
40-bit addresses) and is controlled through an AHB-Lite slave with a done interrupt. Four partition
lanes classify four records a cycle against a median-of-three pivot, a write compactor packs the three
classes into the other of two ping-pong record buffers, and a sequencer keeps the descriptor stack.
The block is implemented flat in ASAP7 at a 1.0 GHz core clock, with eight 256x128 record banks and a
32x46 stack SRAM. The specification is doc/specification.rst and the ports and registers are in
doc/interface.rst.

<img src="runs/full-1.png" width="420" alt="routed strsort">

The picture is the routed block of full-1: buffer A's four banks in the south-west, buffer B's in
the south-east, the stack at the centre of the south edge, the AXI pins on the north edge and the AHB
and test pins on the west edge.

## Status

The block is not signed off. The first full pass, full-1 on commit 252e6c7, reached a clean GDS
(no router, DRC or LVS violation) and a whole sign-off run in both modes. Setup, hold, slew, clock
slew, IR drop and the run record miss, and the layout predates the frozen RTL; each miss stands in
signoff/pending with its figure and cause (runs/full-1.rst).

RTL freeze: commit 927e77b. The last RTL changes, each called for by a run of the first full pass,
took the depth character of the lanes and of the three pivot records off the SRAM read cycle and
split the write address carry (runs/place-4.rst, runs/full-1.rst, runs/freeze-1.rst). Changes to
the RTL after this commit need a review finding, a failing test or a report that calls for them.

| Target | Specification | Measured | Run and commit |
|---|---|---|---|
| Throughput, 1,024 random distinct 8-byte prefixes, 4 lanes, 200-cycle memory | at most 24,000 cycles | 14,093 cycles | signoff run --only lock,design,bench,coverage,mutants, commit 927e77b |
| Core clock, setup at SS with 5% OCV and 30 ps uncertainty | 1.0 GHz, no negative slack | -57.2 ps, 657 endpoints, TNS -7.12 ns (sign-off on full-1); +0.03 ps after the tree on the frozen RTL (freeze-1, flow SDC) | runs/full-1.rst (252e6c7), runs/freeze-1.rst (927e77b) |
| Placement bar | WNS no worse than -50 ps at SS after placement | -41.7 ps, TNS -1,132 ps | runs/place-4.rst, commit 252e6c7 |
| Hold at FF, 8 ps uncertainty | no negative slack | -5.1 ps, 8 endpoints (sign-off on full-1) | runs/full-1.rst, commit 252e6c7 |
| Slew, capacitance, fanout | Liberty and SDC limits | 119 pins over 320 ps at SS, worst 576 ps | runs/full-1.rst, commit 252e6c7 |
| Clock tree | clock-pin slew at TT at most 60 ps, port registers within 50 ps of the mean | 69.3 ps on 9 pins; one port register at 63 ps; insertion 537 ps mean at SS, 149 ps spread | runs/full-1.rst, commit 252e6c7 |
| Placed standard cells | about 50,000 (estimate) | 122,260 synthesized in full-1, 124,664 at freeze; far above, see Open items | runs/full-1.rst, runs/freeze-1.rst |
| SLVT share of cells | at most 28% | 0% | scripts/layout_figures.tcl on full-1 |
| Starting utilization | 52% | 52% at floorplan, 57% at global routing | runs/place-4.rst, runs/full-1.rst |
| Outline | 1.4 wide by 1 tall | die 270.6 by 193.3 um (1.400 to 1) | scripts/layout_figures.tcl on full-1 |
| Full-load power | reported | 50.2 mW (partition phase, TT, banks at 3.5 mW) | signoff run --only power,ir on full-1 |
| Idle power against full load | at most 15% | 14.6% | scripts/power_ratio.py on full-1 |
| Refetch-bound power against full load | at most 45% | 44.3% | scripts/power_ratio.py on full-1 |
| Static IR drop at the measured full load | at most 2.4% per rail | 4.35% VDD, 3.80% VSS, at the stack | signoff run --only power,ir on full-1 |
| DRC, LVS, antennas, routing | clean | clean | signoff run on full-1 |
| Scan chains | every chain shifts | 17 of 17 (16 chains and the report) | scripts/scan_shift.py on full-1 |
| Control outputs after reset | never unknown | 24 of 24 known | scripts/four_state.py on full-1 |
| RTL line and branch coverage | 90% each | 99.4% lines, 98.4% branches | signoff run --only coverage,mutants, commit 927e77b |
| Mutants caught | sign-off's bars | 30 of 30, and 19 of 20 in control logic | signoff run --only coverage,mutants, commit 927e77b |

Open items:

- full-1 misses setup (-57.2 ps), slew (576 ps) through one BIST write-data net of 91 loads, hold
  (-5.1 ps), clock-pin slew (69.3 ps at TT) and IR drop (4.35%) at the stack. The ECO stage, which
  repairs slew before timing on the routed database, has not been run, and its incremental routing
  is untested. The stack needs a better feed from the grid.
- The layout of full-1 is of commit 252e6c7; the frozen RTL (927e77b) has been taken through the
  clock tree only (freeze-1), where hold repair stopped at -38.4 ps.
- The whole run was made with `signoff run` on full-1 after its stage hashes were written by hand,
  not by `make signoff` from a clean checkout, and without `--record`, so runs/signoff.csv is
  missing.
- Detailed routing needs about 44 GB and 2.5 hours at 8 threads. Global routing now leaves more of
  M2 and M3 free, which no run has tried yet.
- The engine synthesizes to about 125,000 cells, well above the estimate of 50,000. Most of them
  serve the 17,500 scan flops of the fetch table, the pointer buffer and the writeback queue. With
  two lanes instead of four the count would fall by only about 640 flops, so `LANES` stays at 4.
- The stack's Liberty view alone gives 2.8 mW for an access every cycle against the
  specification's 1 mW, and sign-off takes no negative `macro_mw`, so power and IR count the stack
  high. Memory power rests on the kit's typical-only fakeram views and is an estimate.
- The scan chains of full-1 end on flops fed from `hclk` in chains 2 and 4, which sign-off's
  crossing check does not flag. The stitching script is fixed (50 of 50 checks on the frozen RTL's
  placement).
- One mutant survives, in the data register of the BIST-done handshake: it changes the register only
  in a window in which nothing reads it, so no port shows it.
- That every event path of a crossing is one flop longer than the foreign reset's path rests on
  reading the RTL: a copy without the extra stage passed the unit tests, because the handshake's own
  masked stage covers it.
- The fetch unit writes a table entry's pointer one cycle after the entry is allocated. This is safe
  because the first R beat of that ID reaches the table at least three cycles after allocation, but
  no assertion checks it.
- The timing-driven placer reports a worst slack of -2.2 to -3.2 ns in the flow's SDC, where the test
  controls are free; that path has not been read.

## Using the repository

The test command, which CI runs from a clean checkout, is

    make ci

It runs the reference model's self-test, `signoff run signoff/strsort.toml --only
lock,design,bench,coverage,mutants`, the flow through placement with `scripts/check_floorplan.py` on
the placed database, and `signoff run --early` on that database.

The flow's stages are `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco` and `final`
(GDS). `make signoff` builds through `final` and runs the whole sign-off, `signoff run
signoff/strsort.toml`, in both modes, then `make own-checks`: the scan shift simulation
(`scan-shift`), the four-state reset simulation (`four-state`), idle and refetch-bound power against
full load (`power-ratio`), insertion delay and skew per clock branch (`clock-report`) and the outline,
utilization and SLVT share (`layout-figures`). Other targets: `make report` (placed timing), `make
stage-report STAGE_DB=4_cts.odb` (functional timing of a stage's database), `make image` and `make
final-image` (layout pictures). Outputs go to build/, and a stage reruns only when the content of its
inputs changes. Every stage runs at 8 threads (`THREADS` in the Makefile), since the placer, repair and router
repeat their results only at one thread count. Detailed routing of the full block needs about 42 GB
of memory, and so does the ECO stage's router: run nothing else large beside either.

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
