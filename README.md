# strsort: the Batangas-SRT string sort engine

strsort sorts a batch of up to 1,024 null-terminated strings in host memory by multikey quicksort and
writes the sorted pointer array back. It reads and writes memory through an AXI4 master (256-bit data,
40-bit addresses) and is controlled through an AHB-Lite slave with a done interrupt. Four partition
lanes classify four records a cycle against a median-of-three pivot, a write compactor packs the three
classes into the other of two ping-pong record buffers, and a sequencer keeps the descriptor stack.
The block is implemented flat in ASAP7 at a 1.0 GHz core clock, with eight 256x128 record banks and a
32x46 stack SRAM. The specification is doc/specification.rst and the ports and registers are in
doc/interface.rst.

<img src="runs/place-2.png" width="420" alt="placed strsort">

The picture is the placed block of place-2: buffer A's four banks in the south-west, buffer B's in
the south-east, the stack at the centre of the south edge, the AXI pins on the north edge and the AHB
and test pins on the west edge.

## Status

The block is not signed off. The flow ends at detailed placement; clock tree, routing, GDS and the
whole sign-off run have not been run yet. Every check that a whole run would fail stands in
signoff/pending with its reason.

| Target | Specification | Measured | Run and commit |
|---|---|---|---|
| Throughput, 1,024 random distinct 8-byte prefixes, 4 lanes, 200-cycle memory | at most 24,000 cycles | 14,093 cycles | signoff run --only lock,design,bench,coverage,mutants, commit 44cc6f5 |
| Core clock, setup at SS with 5% OCV and 30 ps uncertainty | 1.0 GHz, no negative slack | -50.7 ps after placement, ideal clocks (placement bar: -50 ps; -30.9 ps in place-2) | runs/place-3.rst, commit fc7aa82 |
| Hold at FF, 8 ps uncertainty | no negative slack | not analysed (ideal clocks only: +2.0 ps at SS) | runs/place-3.rst, commit fc7aa82 |
| Placed standard cells | about 50,000 (estimate) | 122,217 synthesized; far above, see Open items | runs/place-3.rst, commit fc7aa82 |
| SLVT share of cells | at most 28% | 0% (LVT 20%, RVT 80%) | runs/place-3.rst, commit fc7aa82 |
| Starting utilization | 52% | 52% at floorplan, 54% after placement | runs/place-2.rst, commit fc7aa82 |
| Outline | 1.4 wide by 1 tall | die 270.5 by 194.3 um (1.39 to 1) | runs/place-2.rst, commit fc7aa82 |
| Idle power against full load | at most 15% | not measured | |
| Refetch-bound power against full load | at most 45% | not measured | |
| Static IR drop at the measured full load | at most 2.4% per rail | not analysed | |
| RTL line and branch coverage | 90% each | 99.4% lines, 98.4% branches | signoff run --only lock,design,bench,coverage,mutants, commit 44cc6f5 |
| Mutants caught | sign-off's bars | 30 of 30, and 19 of 20 in control logic | signoff run --only lock,design,bench,coverage,mutants, commit 44cc6f5 |
| DRC, LVS, antennas, routing | clean | not routed yet | |

Open items, besides the stages not yet run:

- The engine synthesizes to about 122,000 cells, well above the estimate of 50,000. Most of them
  serve the 17,000 scan flops of the fetch table, the pointer buffer and the writeback queue. With
  two lanes instead of four the count would fall by only about 640 flops (two lanes and part of the compactor), so `LANES` stays at 4.
- The scan enable net is not buffered after placement (slews of up to 79 ns at the scan flops),
  because the flow's SDC holds it by case analysis and the placer's repair leaves it alone.
- signoff --early on the placed database finds 16 scan-in paths between `clk` and `hclk` with no
  bound, because the stitching puts some flops of one domain into chains of the other. The item is
  listed in signoff/pending until the chains are rebuilt by domain.
- The die is 1.39 to 1, not 1.4 to 1, because the core margin is added to a core of that ratio.
- One mutant survives, in the data register of the BIST-done handshake: it changes the register only
  in a window in which nothing reads it, so no port shows it.
- That every event path of a crossing is one flop longer than the foreign reset's path rests on
  reading the RTL: a copy without the extra stage passed the unit tests, because the handshake's own
  masked stage covers it.
- The fetch unit writes a table entry's pointer one cycle after the entry is allocated. This is safe
  because the first R beat of that ID reaches the table at least three cycles after allocation, but
  no assertion checks it.

## Using the repository

The test command, which CI runs from a clean checkout, is

    make ci

It runs the reference model's self-test, `signoff run signoff/strsort.toml --only
lock,design,bench,coverage,mutants`, the flow through placement with `scripts/check_floorplan.py` on the placed
database, and `signoff run --early` on that database. Other targets: `make synth`, `make floorplan`,
`make place`, `make report` (placed timing), `make image` (the layout picture). Outputs go to build/,
and a stage reruns only when the content of its inputs changes. `THREADS` sets the tool threads
(default 4).

Required tools, as installed on the build machine: the `signoff` command (the project's sign-off,
configured in signoff/strsort.toml with the specification's limits in signoff/strsort.limits.toml),
OpenROAD-flow-scripts with its ASAP7 platform ($FLOW_HOME), OpenROAD, Yosys with read_slang,
Verilator, GNU make and Python 3 (standard library only).

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog, one module per file; top `strsort` |
| tb/ | self-checking top-level bench (Verilator) |
| model/ | Python reference model, cycle estimate and case generator |
| tests/cases/ | bench inputs generated by model/cases.py |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | synthesis, scan, floorplan, macro, pin and power-grid scripts and the flow settings |
| scripts/ | floorplan and scan target check of the placed database |
| signoff/ | sign-off configuration, limits and the pending list |
| doc/ | specification, interface and design review |
| runs/ | table of runs and a record of each |
