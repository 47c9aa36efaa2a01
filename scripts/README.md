# Scripts

The scripts check the placed and final block beyond what the flow reports. `check_floorplan.py`
reads the placed database in OpenROAD; among its checks, the core's margin to the die lies between
1.9 and 2.2 um on every side (it failed with `east 10.000 um` on CI's placed database with the die
widened to 280 um) and cells and macros fill 52% of the core within 4 points. `scan_shift.py`, `four_state.py` and `bist_netlist.py` simulate a gate-level
netlist, either the synthesized `1_2_yosys.v` or one written by OpenROAD (`6_final.v`, or
`write_verilog` from a placed database). Each prints one PASS or FAIL line for every check and ends
with a line of the form `N passed, N failed`. The exit status is 0 only when nothing failed. A missing
tool, file or result counts as a failure.

## Cell models

Both simulations take their cell functions from the ASAP7 Liberty files of the typical corner, NLDM,
for every threshold voltage in `ASAP7_USE_VT`. `gate_models.py` reads them with yosys `read_liberty`
and writes the models into the work folder. The clock gates (ICG cells) have a state table and no
function in the Liberty files, so a model is written for them from their pin roles: the enable ORed
with the test enable is latched while the clock is low, and the gated clock is the clock ANDed with
the latch. The memories use the platform's fakeram models, copied without their timing-check block,
which neither Icarus nor yosys reads. Physical cells without connections (tap cells) get empty
modules, and any other cell without a model stops the run.

## Scan shift

`scan_shift.py NETLIST CHAINS` shifts a pseudo-random pattern through every scan chain with
Verilator. CHAINS is the chain report of the flow (`4_scan_chains.txt`, as the clock tree stage orders the chains), one chain a line with its
index, clock port, length and first and last flop. The report must list the chains in the order of
`SCAN_CHAIN_CLOCKS` in the flow settings.

The testbench holds `test_mode` and `scan_en` high and both resets inactive, and drives `clk` with a
period of 8 time units and `hclk` with 30, offset by 1, so that the two clocks never have an edge
in common. Each chain's pattern is its length plus 64 bits long and is applied to its `scan_in` on its
own clock. A chain passes when its `scan_out` repeats the pattern after exactly its length in cycles,
inverted when the length is odd, because the SDFH flops only have a QN output. A chain that picks up
a flop of the other clock cannot pass. On a failure the script names what the output does instead:
stuck, another chain's input, or another length or polarity.

The Verilator build takes most of the run, 2 to 3 minutes on 4 threads for the placed block and
the block after clock tree synthesis (121,000 and 132,000 instances), and the shift itself takes
about a second.

The following options edit a copy of the netlist to show the check failing.

| Option | Edit | Expected result |
|---|---|---|
| `--cut-si CHAIN` | SI of the chain's first flop left open | output stuck |
| `--swap-si CHAIN,CHAIN` | SI nets of the two chains' first flops swapped | each output follows the other input, or none where the clocks differ |
| `--skip-flop CHAIN` | second flop's SI moved to the first flop's SI | one cycle short, opposite polarity |
| `--invert-out CHAIN` | `scan_out_gate_CHAIN` made a NAND2 | right length, opposite polarity |

## Four-state reset

`four_state.py NETLIST` simulates the netlist with Icarus Verilog 13 or later, with every flop and
memory word starting at X. Both resets are low from the start while both clocks run, `clk` at 1 ns
and `hclk` at 4 ns with an offset of 0.37 ns. `rst_n` is held for 32 `clk` cycles and rises between
two `clk` edges, and `hresetn` is held for 8 `hclk` cycles and rises 0.2 ns after an `hclk` edge,
both longer than the minimum lengths of the specification (section Minimum lengths). The AXI ready
and valid inputs are low, the AHB is idle with `s_ahb_hready` high, and the test inputs are low.

From the end of the later reset, the control outputs are sampled in every `clk` cycle, 1,200 cycles
by default, and each must be 0 or 1 in every sample.

| Checked outputs | Not checked (payload) |
|---|---|
| `m_axi_arvalid`, `m_axi_awvalid`, `m_axi_wvalid`, `m_axi_rready`, `m_axi_bready`, `s_ahb_hreadyout`, `s_ahb_hresp`, `irq`, `scan_out[15:0]` | AXI IDs, addresses, lengths, sizes and bursts, `m_axi_wdata`, `m_axi_wstrb`, `m_axi_wlast`, `s_ahb_hrdata` |

The payload outputs are only meaningful under a valid or a read transfer, so the script reports how
many of their bits are still unknown at the end without failing on them. A netlist whose ports differ
from these lists stops the run. The run takes about 25 seconds for the placed block.

`--force-x INSTANCE` holds every output of one instance at X, which shows the check failing, for
example on the flop of `irq` (`--force-x 'irq$_SDFF_PN0_'`). `--cycles`, `--reset-cycles` and
`--hreset-cycles` change the lengths, which may not go below the specification's minimum.

## Memory BIST

`bist_netlist.py NETLIST` runs the memory BIST of the nine macros through the AHB port with Verilator
and the AHB master of the top-level bench. Both resets are low from the start, `rst_n` for 32 `clk`
cycles and `hresetn` for 8 `hclk` cycles, with `clk` at 1 ns and `hclk` at 4 ns. The testbench reads
BIST_STATUS until BUSY falls, writes BIST_CONTROL with START, and reads BIST_STATUS until DONE is
set and then until BUSY falls. It then runs BIST again with INVERT. The AXI inputs are idle and the
test inputs low. The fakeram models are changed in the work folder so that a write replaces the
word, as a real memory does: the kit's model ORs it into the old word, and March C- reads that back
as a fault in every macro.

Each macro passes when its FAIL bit (bits 16:8) is 0 after the first run and 1 after the INVERT run.
The run itself fails when a BUSY bit does not fall, START is refused, DONE does not come within
8,640 `clk` cycles or comes before the 2,880 that March C- takes, FAIL disagrees with the macro bits,
or an AHB transfer is answered otherwise than the strsort interface document gives. The first read
with DONE may still show BUSY, and the bits are taken from the read after BUSY has fallen.

`--fault MACRO` holds one bit of that macro's read data at 0 (`--fault-bit`, bit 0 by default). The
fault is chosen at run time, so it uses the same build. Its macro then fails and the other eight
pass, and the exit status is 0 only when exactly the planted macro fails March C- and all nine fail
with INVERT. The Verilator build of the routed block (130,587 instances) takes 2 to 2.5 minutes on 4 threads,
and 5.5 minutes beside a detailed routing run. The simulation takes about a second.

## Fetch table check

`fetch_check.py` builds the bench of `design.json` with `tb/fetch_table_check.sv`, which is bound
into `refetch_unit`, and runs each of the bench's runs and five more with `+read_latency=0`, in which
the memory answers in the cycle after the AR handshake. The check stops a run when an R beat reaches
the fetch table before its entry's pointer is written. Each run prints its number of beats and the
fewest cycles from an allocation to its first beat: 204 at the bench's latency and 4 at the shortest.
A run fails on `BENCH FAIL`, an `%Error` or `%Fatal` line, a missing `BENCH PASS`, or a bench in which
the check was not bound. The clock gate cells come from the Liberty files and the fakeram models are
copied with a write that overwrites, as for the power figures. The build takes about a minute on
4 threads and the runs a few seconds.

Sign-off's bench may not reach inside the design, so this file is not in `design.json`, and the
netlist is flat, so the check has no place in gate simulation.

## Crossing check

Every event between the clocks crosses in a `pulse_sync`: a toggle in the source domain, the two
flops of a `sync_bit` and the edge detect `pulse_q` in the destination, whose output the
destination's reset masks. A foreign reset reaches a domain through the two flops of a `reset_sync`.
The specification (section Resets) makes every event path at least one flop longer than that reset
path. `crossing_check.py` builds the bench of `design.json` with `tb/crossing_path_check.sv`, which
binds a reset check into every `reset_sync` and an event check into every `pulse_sync`, and runs each
of the bench's runs and the resets run at the other twelve of the bench's 13 `hclk` phases (seeds 0
to 12). Edges are counted in the destination clock from the edge that samples a change.

| Check | Measures | Fails a run when |
|---|---|---|
| reset | edges from a change of `reset_in` to the same change at `rst` | never alone, it gives the reset path |
| event | edges from a change of the source toggle to `dst_pulse` | an event's path is not longer than the longest reset path measured; an event comes while the destination is in reset, without a toggle change, or from a toggle that a reset cleared or that changed before the destination's last reset |

Each run prints its events and their paths, and the reset changes (toggles cleared by a reset, or
changed before the destination's last reset) that entered a destination synchronizer and were
cleared there by its reset, with the oldest one's edge count. After the runs, `paths` fails unless
every crossing delivered events and every event path exceeds every reset path, and `masking` fails
unless every reset change was cleared at least one edge before it would have reached `dst_pulse`,
so that the output mask never holds one back alone. A run also fails on a bench `BENCH FAIL`, an
`%Error` or `%Fatal` line, a missing `BENCH PASS`, or a bound check without its summary.

On commit 756ff49 the script passed 24 of 24 with event paths of 3 edges, reset paths of 2, and
reset changes cleared 2 edges into the synchronizer, one before the output. On 3 threads it took
47 to 79 s in an empty work folder, most of it in the Verilator build, and 10 s with the build
there. A copy whose `dst_pulse` came from the edge detect without `pulse_q` failed all 24, on
`event path of 2 edges, not longer than a reset path of 2` and `the oldest reset change was
cleared 2 edges into the synchronizer, 0 edges before the output`. Neither the bench's port checks
nor the event check saw a false START, DONE or BIST event on that copy, since each reset change
reached its output in a cycle that the destination's reset already masked. The bench failed the
copy only on its shorter completion latency (`irq 5 hclk edges after the last B response, expected
at least 6`). A copy whose toggle ignored `src_rst` failed the resets and review runs on `event
from a toggle change made by a reset, or made before the last destination reset`.

Sign-off's bench may not reach inside the design, so this file is not in `design.json` either.
`make crossing-check` runs the script, and so does `make ci`.

## Bound checks

`bound_checks.py` builds the bench of `design.json` with seven files of checks bound into the design
and runs each of the bench's runs, then the bist run again from a random start, and proves one
property with SymbiYosys. It is meant for changes that no port shows (runs/mutants-1.rst,
runs/mutants-2.rst).

| File | Bound into | A run fails when |
|---|---|---|
| `tb/handshake_check.sv` | every `handshake` | the held data changes while the crossing is busy, the destination data changes without a request, or an acknowledge comes without a request taken since the source's last reset and not yet answered |
| `tb/sequencer_check.sv` | `sequencer` | in LOAD or REFETCH the data gate's enable differs from the events that the specification lists (section Clock gating); a lane load is not followed by a class load at the next edge, or a class load has no lane load before it |
| `tb/sequencer_check.sv` | `strsort` | a lane load, class load, group or pivot read is presented at an edge that `clk_datapath`'s gate holds back |
| `tb/clock_gate_check.sv` | every `clock_gate` | the gate passes an edge with both its enable and its test enable low |
| `tb/reset_state_check.sv` | `mbist`, `refetch_unit`, `write_compactor` | a register that the core reset clears is not zero at the edge after a reset edge |
| `tb/lane_check.sv` | every `partition_lane` | the output record differs from the classified record, or the class differs from the depth character (0 at or beyond the length) against the pivot |
| `tb/macro_hold_check.sv` | `sram_32x46`, every `sram_256x128` | a word of the model's array changes at an edge without the write enable, or a write leaves other than the write data |
| `tb/compactor_check.sv` | `write_compactor` | the class counts change at an edge without a count group |

Each side of a check is judged from its first reset on, and a clock gate from the first edge at
which its enable is high, which the core reset forces. A run fails on a `BENCH FAIL` line, an
`%Error` or `%Fatal` line, a missing `BENCH PASS`, or a check that was not bound or printed no
summary. After the runs every bound instance must have had something to judge: launches, held
cycles, requests and acknowledges for each handshake, LOAD and REFETCH edges with and without the
gate and lane loads for the sequencer, commands and gated edges for the datapath, passed and
held edges for every clock gate, edges after a reset for each reset state check, classified records
and records of known length for the lanes, reads and writes for the macros, and count groups and
held edges for the compactor.

The random start repeats `+test=bist +seed=8` with `+verilator+rand+reset+2 +verilator+seed+5`, so
every register, memory and bench variable starts random. It shows a register that the core reset
fails to clear even where the bench's own runs leave it at zero before every reset. Its summaries
are not added to the counts above.

The proof (`tb/mbist_go_check.sv`) asserts that BIST's `go` never comes while the engine is busy,
from a start of zeros with `scan_en` and `test_mode` low. It keeps the sequencer, the BIST engine,
the root gate enables and the clock gates between them, and cuts the other units and the macros,
whose outputs may then take any value in any cycle. `tb/clock_gate_formal.v` gives the solver the
kit's clock gate, with its latch on the global clock. The proof fails unless `sby` ends with
`DONE (PASS, rc=0)` and ABC reports the property proved.

On the working tree of mutants-1 the script passed 18 of 18. On 2 threads it took 54 s in an empty
work folder, most of it in the Verilator build, with 2 s for the runs and 4 s for the proof. Copies
of the RTL with the mutants of runs/mutants-1.rst failed it, and a copy whose sequencer leaves
BIST_RUN without `bist_done` failed the proof. `make bound-checks` runs the script, and so does
`make ci`.

On the working tree of mutants-2 the script passed 25 of 25 in 69 s on 2 threads in an empty work
folder (67 s for the 18 items of mutants-1 in the same conditions). The ten runs took 2.6 s and
the random start 0.15 s. Each new check failed on a copy of the RTL with its mutant
(runs/mutants-2.rst).

## Gating check

`gating_check.py --freeze COMMIT` checks the clock gates added after the RTL freeze (the
specification's section Clock gating): the sequencer's data gate, the fetch unit's four item slot
gates and its event gate, and the pointer loader's root gate. The frozen RTL is read from the
repository's own history: `design.json` and every file that it names are taken with `git show` at
COMMIT into `reference/` in the work folder. `--reference DIR` takes them from DIR, a copy of the
project at the freeze, instead. `--mended PATH` (the Makefile's `GATING_MENDED`) takes an RTL file
that a mend other than a clock gate changed after the freeze from the design under check into the
reference: `rtl/handshake.sv`, whose held data has no reset. Without it the lockstep fails on the
resets run, where the frozen RTL reads DONE with its causes cleared; a path that the reference's
`design.json` does not name fails the check (`FAIL mended: rtl/nothing.sv is not an RTL file of the
reference's design.json`). Every module and package of the frozen RTL is renamed, and the
script builds the bench of `design.json` twice and runs each of the bench's runs on both builds.

A checkout without the freeze commit in its history fails at once with a `FAIL reference` line that
names the cause. In a clone made with `git clone --depth 1` it read `FAIL reference: the shallow
clone's history holds no commit 927e77baf11b9fc7500370d7819221688b45078a, the RTL freeze; fetch the
full history, or give GATING_REFERENCE, a copy of the project at the freeze`, and in an unpacked
`git archive` it named the missing `.git`.

| Build | Bound file | Fails when |
|---|---|---|
| lockstep | `tb/gating_lockstep.sv`, into the bench | any output of the design differs from the frozen RTL's at an edge of `clk` or `hclk` after the first reset |
| hold | `tb/gate_hold_check.sv`, into `sequencer`, `refetch_unit` and `pointer_loader` | a register behind one of the seven new gates changes at an edge whose enable was low, outside reset |

In the hold build the models of the seven new gates pass every edge of their clock, so a register
behind one of them changes wherever the design without that gate would change it, and a change at an
edge whose enable was low is an update that the gate would lose. Each gate model prints its instance
when it is held open, and each hold check counts the edges at which its gate passed an edge with the
enable low. A run fails unless all seven gates were held open and every check reported its edges. The
lockstep build uses the gate models of the fetch table check, so it runs the design as it is gated.

Both builds also bind `tb/refetch_halts.sv` into the bench. The review run puts read errors, aborts
by `hresetn` and a write error in the refetches of `shared_prefix`, and marks each trial with the
placement it wants. The monitor reads the sequencer's state at every `clk` edge and fails the run when
a halt meant for REFETCH comes from another state, or when no trial of the `hresetn` sweep halts in
the first cycle of REFETCH. It prints the halts wanted and confirmed when the bench ends, and a run
without that line fails. Sign-off's bench runs the same trials without the monitor and checks them
only at the ports.

Each run prints the `clk` edges compared, or each register group's flops and the edges at which its
gate was off. A run fails on `BENCH FAIL`, an `%Error` or `%Fatal` line, a missing `BENCH PASS` or a
missing summary. On 3 threads the whole script took 84 to 87 s in an empty work folder, most of it in
the two Verilator builds, and 13 s where the builds were already there (commit 756ff49, 20 passed).
`make gating-check` runs it with the freeze commit 927e77b (`GATING_FREEZE` in the Makefile), or with
`GATING_REFERENCE=DIR` in place of the history, and the own checks of `make signoff` run it.

## Power ratio

`power_ratio.py --netlist NETLIST --spef SPEF` measures the power of the final netlist in four
windows of the bench's workload run and compares idle and refetch-bound power against full load,
with the limits of the specification (section Power). Full load is the average over the partition
phase of `workload_random`. The 160-cycle window of the first distribute sweep, which sign-off's
power and IR checks take, is measured as well for comparison, and has no limit here.

| Window | Bench figures | Taken from (bench, ports) | Confirmed against (monitor, state) |
|---|---|---|---|
| idle | `idle_start_ns`, `idle_end_ns` | 500 `hclk` cycles after reset, before START | sequencer `IDLE`, its data gate enable, all five root enables and all eight bank enables low |
| partition | `partition_start_ns`, `partition_end_ns` | last R beat of the load of `workload_random` to the rise of `irq` | holds the batch's whole `PASS` stretch, and no cycle in a state other than `LOAD`, `PASS`, `FINISH` and `IDLE` |
| distribute | `full_load_start_ns`, `full_load_end_ns` | 320 to 480 `clk` cycles after the same R beat | state `PASS` in the batch's first `ISSUE_COUNT` to `ISSUE_DISTRIBUTE` sweep, root enables datapath and memory on and fetch off, every bank accessed |
| partial | `partial_start_ns`, `partial_end_ns` | longest stretch of string reads in flight after the load of `workload_refetch` | state `REFETCH`, datapath and loader root enables off, fetch and memory on |

The bench may not reach inside the design, since sign-off's design check fails a bench that does
and the gate-level runs have no such names. The script therefore binds the monitor in
`tb/power_windows.sv` into the bench for its RTL run alone. The monitor reads the sequencer's state
and sweep mode, the root gate enables and the chip enables of the eight bank wrappers at every `clk`
edge, prints each window with the stretch of state that holds it as INFO lines, and fails the run
when a window does not lie in its phase. A run in which the monitor did not check the windows fails.
`--windows-only` runs this check alone on the RTL, with no netlist, in under a minute. `make
power-windows` runs it, and so does `make ci`.

The netlist is then simulated with Verilator and the same bench, with a dump open in each window.
Only the netlist and its models are traced, since OpenSTA's `read_vcd` stops with `Error: stoll` on
a real variable of the bench whose identifier begins with `#`. The distribute window lies inside the
partition window and the model writes one dump at a time, so it is dumped in a second run of the
same model. The FIGURE lines of each run must equal those of the RTL run. OpenSTA reads each dump
with the netlist, the parasitics and `constraints/func.sdc`, and the dump must annotate 95% of the
pins.

Power is taken at sign-off's power corner, the typical one unless `[power] corner` in the sign-off
configuration names another. Standard-cell power is the sum of the sequential, combinational and
clock groups of `report_power`. Memory power is the macro group plus `[power] macro_mw` on each
instance of the named macro, which sign-off adds in the same way whatever the activity. The fakeram
views are typical only and OpenSTA leaves out their bus pins, so memory power is an estimate, and the
ratios use standard-cell power alone. A `macro_mw` entry for a macro that is not in `design.json` or
has no instance in the netlist stops the run.

The script prints a table of the four windows, the ratios against the distribute window for
comparison as an INFO line, and one PASS or FAIL line for each ratio against full load. It writes the
table for the documents as `power_table.rst` (a list-table) and `power_table.md` in the work folder.
`--run` names the run in the table, and `make power-ratio POWER_RUN=NAME` passes it. On full-3 with
the threshold-voltage ECO the whole script took 23 minutes: the gate-level build 7 minutes on 4
threads, the two simulations 6 and 5 minutes, and each OpenSTA session 1 to 2 minutes. No process
held more than 3.4 GB. `--jobs` sets how many OpenSTA sessions run at once (1 by default).

`make stage-power STAGE_DB=4_cts.odb` measures a database before routing in the same way.
`stage_parasitics.tcl` writes its netlist without taps, fillers and decaps and its parasitics as
estimated from placement (clock wires on M5, as the tree builder assumes), and the script runs on
those. On full-6's clock tree stage it read 18.1% and 55.2%, against 17.8% and 54.6% on the routed
full-3, so the figures serve to compare changes, not to judge the limits (runs/power-2.rst).

## Pin plan

`pin_plan.py` reads the pin plan, `flow/pin_plan.toml`, and expands each group into its pins, in
the order of its port list and at its pitch from its first position. It stops on a plan whose pins
fall off their layer's tracks, stand closer than two tracks, name a port twice, or come within 2 um
of `clk` on its edge. `pin_plan.py tcl` writes the `place_pin` commands that `flow/pins.tcl` runs
before the pin placer. `pin_plan.py table` writes the integration notes' table (`doc/pin_table.rst`)
and every pin's position (`doc/pins.csv`), and `make pin-table` runs it.

`pin_plan.py check` (`make pin-check`) runs in OpenROAD's Python on a database and fails on a signal
pin that is not in the plan, is not placed, lies on another layer, is not on its die edge, or stands
more than 0.5 nm from its planned position, on a planned pin that the design lacks, and on a die
whose size differs from the outline in the plan. CI runs it on its placed database and the own
checks on the final one. On rel-2's final database, whose pins the pin placer had set, it printed
`pin check: 1 of 815 pins as planned, 814 failures`.

## Bump sources

`bumps.py` writes sign-off's bump sources from the M9 straps of a database: a bump array at a
50 um pitch centred on the die, VDD and VSS in a checkerboard, each bump feeding the straps of its net
under its 16 um pad. `make bump-check` runs it on the final database and fails where
`signoff/bumps.toml` differs from the result, so the committed sources cannot lag a change of the
die or the grid. Given the sources generated from rel-1's final database, on rel-2's final database
it printed the differing lines, from `die 272.180 x 194.408 um` against `die 272.033 x 194.303 um`
on, then `bump-check: ... differs from ..., generated from the final database`, and exited 1.

## Port slack

`port_slack.tcl` times a final database with its extracted parasitics at one corner in one mode,
with the constraints of that mode, and prints the worst setup or hold slack of any path from or to
each interface's ports, with its start and end. The environment names the database
(`PORT_DB`), the SPEF (`PORT_SPEF`), the corner (`PORT_CORNER`), the mode (`PORT_MODE`), the check
(`PORT_CHECK`, setup or hold), the project's root for the constraints (`PORT_ROOT`) and a work
folder (`PORT_WORK`). It reads the platform's libraries of the corner, with the ICG cells' fall arc
condition removed from copies of the sequential ones as in `flow/handoff/mode_sdc.tcl`, and serves
the run records' before-and-after tables, not sign-off.

## Reset bounds

`reset_bounds.tcl` times the paths that the derivations of the reset minimum lengths count
(specification, section Minimum lengths) at one corner in the functional mode: `rst_n` into the
`hclk` reset synchronizer (bound 0.5 ns), `hresetn` into the core's reset synchronizer (three `clk`
cycles from the `hclk` edge) and each of the eight event toggles into its synchronizer (0.5 ns). For
each it prints the data arrival, the setup slack, and the clock network delays of the launch and the
capture where the check counts them: for `hresetn`, the amount by which `clk`'s insertion delay at
the synchronizer exceeds `hclk`'s at the reference register loosens the multicycle, and the
specification counts it. The environment names the database (`BOUNDS_DB`), its parasitics
(`BOUNDS_SPEF`, a SPEF file, or `placement` for the placement estimate), the corner
(`BOUNDS_CORNER`), the project's root (`BOUNDS_ROOT`), a work folder (`BOUNDS_WORK`) and, optionally,
a file for the full path reports (`BOUNDS_REPORT`). It serves the run records; sign-off's slack check
holds the bounds. It fails on a missing setting, a corner other than SS, TT and FF (`reset bounds:
FAIL corner XX is none of SS, TT and FF`), a synchronizer that its pattern does not find exactly
once, and a path that is not timed.

## Clock slew

`clock_slew.tcl` reads a database (`SLEW_DB`) with its extracted parasitics (`SLEW_SPEF`) at one
corner (`SLEW_CORNER`, TT by default, or SS or FF) and reports the worst register clock-pin slews
with their drivers, and the count over `SLEW_LIMIT` (55 ps by default). It ends with a line
`clock_slew: PASS` or `clock_slew: FAIL` and exits with 1 on a pin over the limit or on anything
missing. On rel-3's final database it read the same slew as sign-off on every register clock pin
at TT, SS and FF (runs/clock-slew-1.rst). The ECO stage runs it at TT and reports a pin over the
limit as a fault of the clock tree.

## Clock causes

`clock_causes.tcl` gives the tables of runs/tree-causes-1.rst from a final database (`CAUSES_DB`)
and its SPEF (`CAUSES_SPEF`): the hold buffers by the class of endpoint they feed, with the launch
and capture arrivals at FF, and the clock tree's levels with the insertion each adds. With
`CAUSES_MODE=power` it gives the clock power by part of the tree in each load.

## Layout digest

`gds_digest.py GDS...` prints a sha256 of each GDS stream with the time stamps of its library and
cell records zeroed, and with two or more files fails unless all digests agree. Two writes of one
layout then give the same digest, which shows that a rebuild gave the same layout as an earlier run
and that checks made on the earlier run's GDS hold for it. rel-2's build folder copy and its
results copy of the final GDS gave the same digest; rel-1's and rel-2's final GDS differ, and the
script printed `gds digest: FAIL the layouts differ`.

## Drc windows

Sign-off runs the kit's DRC deck on a draw of the die's 10 um windows (112 of rel-2's 560), and
`signoff run --only drc --seed N` draws others. `make drc-draws` runs the seeds in `DRC_SEEDS` on
the final database, two at a time at 4 threads each, each into its own folder
(build/signoff/drc-N). `drc_windows.py` (`make drc-windows`) reads the window GDS files of the full
sign-off run and of each draw, places each window on the grid from its clipped layers, and prints
the windows of each run, the share of the die checked at least once and the windows never drawn. It
fails on a run without window files or report, a window it cannot place, and a run whose drc did
not pass. On rel-2's sign-off it placed 112 distinct windows.

## Reset path check

The functional constraints give the path from `hresetn` into `clk` three core cycles. That holds
because `hresetn` reaches the core domain only at the first stage of its reset synchronizer, so a
late arrival delays the synchronized reset by at most a cycle. `reset_path_check.py` (`make
reset-path-check`) follows `hresetn` through every combinational cell of a database to the register
and memory inputs it reaches, traces each one's clock back to its port, and fails on any `clk`
input other than the synchronizer's first stage at D, on an input whose clock it cannot trace, and
on a fan-out without the synchronizer. CI runs it on its placed database and the own checks on the
final one. On CI's placed database at commit 1cad312 it printed `hresetn reaches 304 hclk register inputs and 1 clk
register inputs (u_control_registers.u_core_ahb_reset.stage1$_DFF_P_/D)`. `--break-synchronizer`
moves the second stage's D onto the first stage's input in memory, and the check then fails with
`core_ahb_rst$_DFF_P_/D is clocked by clk`.

## CI lanes

`ci_lanes.py` runs the steps of `make ci` in lanes. A lane runs its steps one after another, and
the lanes run side by side. A step may wait for an earlier step of another lane (`--after`), and
fails without running when that step failed. Each step is a shell command, and its output goes to
its own log, `build/strsort/ci/NN-NAME.log`. `make ci` uses three lanes:

| Lane | Steps | Threads |
|---|---|---|
| bench | 1 to 6: the model's self-test, sign-off's subset, `fetch-check`, `bound-checks`, `crossing-check`, `power-windows` | `nproc` less `THREADS` (7 on the build machine) |
| flow | 7: the flow through global placement with `check`, then 10: `grid` | `THREADS` (8) |
| database | 8, 9 and 11: `pin-check`, `reset-path-check`, `early`, once step 7 has passed | one, and two in `early` (runs/ci-2.rst) |

Steps 8 to 11 wait for step 7, because each of them would otherwise start the flow in the same
folder. When step 7 fails they are not run and count as failed.

Once a lane has ended, the log of each of its steps is printed whole between a line `ci: COMMAND`
and a line `ci: passed: COMMAND (N s)` or `ci: failed: COMMAND (N s, REASON)`. A log is never
printed ahead of an earlier step's, so the CI log keeps the step order whichever lane ends first.
The run closes with each lane's time, the total time and `ci: N passed, M failed`, and exits 1
when a step failed.

A step fails on a nonzero exit status, on a signal, on a command that cannot be started and on a
log that cannot be read. A step that runs past `CI_STEP_LIMIT` seconds (2,400) is stopped with its
whole process group and fails. On toy steps the script printed `ci: failed: echo three; exit 3 (0
s, exit status 3)`, `ci: failed: sleep 10 & sleep 20; echo never (3 s, timed out after 3 s)` with
`--limit 3`, `ci: failed: nosuchcommand (0 s, exit status 127)`, and `ci: failed: echo used (0 s,
not run, as build failed)` for a step that waited for a failed one, each time with exit status 1.
