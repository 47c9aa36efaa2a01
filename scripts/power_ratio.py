import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
LIBRARIES = PLATFORM / "lib" / "NLDM"
STANDARD_CELLS = ("AO_{vt}_{corner}_nldm_211120.lib.gz", "INVBUF_{vt}_{corner}_nldm_220122.lib.gz",
                  "OA_{vt}_{corner}_nldm_211120.lib.gz", "SEQ_{vt}_{corner}_nldm_220123.lib",
                  "SIMPLE_{vt}_{corner}_nldm_211120.lib.gz")
THRESHOLDS = ("LVT", "RVT", "SLVT")
MONITOR = "tb/power_windows.sv"
MIN_ANNOTATED = 0.95

# windows of the workload run: bench figure, load, how the window is found (Markdown)
WINDOWS = {
    "idle": ("idle", "Idle",
             "500 `hclk` cycles after reset, before START. The monitor sees the sequencer idle with its data "
             "gate off, and every root and bank gate off."),
    "partition": ("partition", "Full (partition phase)",
                  "Last R beat of the load to the rise of `irq`. The monitor sees every pass inside it and no "
                  "state other than `LOAD`, `PASS`, `FINISH` and `IDLE`."),
    "distribute": ("full_load", "Distribute sweep, 160 cycles (sign-off's power and IR window)",
                   "320 to 480 `clk` cycles after the last R beat of the load. The monitor places it in the "
                   "first distribute sweep, with all eight banks accessed."),
    "partial": ("partial", "Refetch-bound",
                "Longest stretch of string reads in flight after the load. The monitor sees `REFETCH`, with "
                "the datapath and loader gates off and the fetch and memory gates on."),
}
BATCHES = {"idle": "before `workload_random`", "partition": "`workload_random`",
           "distribute": "`workload_random`", "partial": "`workload_refetch`"}
REFERENCE = "partition"

parser = argparse.ArgumentParser(description="power at idle and refetch-bound load against full load")
parser.add_argument("--netlist", help="gate-level netlist of strsort")
parser.add_argument("--spef", help="parasitics extracted from the same layout")
parser.add_argument("--no-spef", action="store_true", help="measure without parasitics, for a synthesized netlist")
parser.add_argument("--sdc", default="constraints/func.sdc")
parser.add_argument("--config", default="signoff/strsort.toml",
                    help="sign-off configuration, for the power corner and the macro power additions")
parser.add_argument("--run", help="name of the run that made the netlist, for the table")
parser.add_argument("--work", default="build/strsort/power", help="folder for models, simulations and reports")
parser.add_argument("--idle-max", type=float, default=15.0, help="idle power in percent of full load")
parser.add_argument("--partial-max", type=float, default=45.0, help="partial power in percent of full load")
parser.add_argument("--threads", type=int, default=4, help="threads of each Verilator build")
parser.add_argument("--jobs", type=int, default=1, help="power analyses run at once")
parser.add_argument("--windows-only", action="store_true",
                    help="check the windows against the engine's state on the RTL, and stop")
arguments = parser.parse_args()

work = Path(arguments.work).resolve()
work.mkdir(parents=True, exist_ok=True)

# no table from an earlier run
for name in ("power_table.rst", "power_table.md"):
    (work / name).unlink(missing_ok=True)


def fail(message):
    print(f"power_ratio: FAIL {message}")
    sys.exit(1)


def run(command, log, cwd=None, timeout=3600):
    with open(log, "w") as text:
        try:
            result = subprocess.run(command, stdout=text, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} timed out after {timeout} s, see {log}")
        except FileNotFoundError:
            fail(f"{command[0]} is not installed")
    if result.returncode != 0:
        fail(f"{command[0]} exited with {result.returncode}, see {log}")
    return Path(log).read_text(errors="replace")


def build(command, folder, log, timeout=3600):
    """Runs a Verilator build unless its command and input files are those of the last one."""
    digest = hashlib.sha256(" ".join(command).encode())
    for word in command:
        if Path(word).is_file():
            digest.update(Path(word).read_bytes())
    stamp = Path(folder) / "inputs.sha256"
    if stamp.is_file() and stamp.read_text() == digest.hexdigest():
        return
    stamp.unlink(missing_ok=True)
    run(command, log, timeout=timeout)
    stamp.write_text(digest.hexdigest())


def read_config(path, seen=()):
    """The sign-off configuration with its included files, as one table of lists and tables."""
    path = Path(path)
    if not path.is_file():
        fail(f"{path} does not exist")
    if path.resolve() in seen:
        fail(f"{path} includes itself")
    try:
        table = tomllib.loads(path.read_text())
    except tomllib.TOMLDecodeError as error:
        fail(f"{path} cannot be read: {error}")
    merged = {}
    includes = table.pop("include", [])
    for included in [includes] if isinstance(includes, str) else includes:
        for key, value in read_config(included, seen + (path.resolve(),)).items():
            if isinstance(value, dict):
                merged.setdefault(key, {}).update(value)
            else:
                merged[key] = value
    for key, value in table.items():
        if isinstance(value, dict):
            merged.setdefault(key, {}).update(value)
        else:
            merged[key] = value
    return merged


if not arguments.windows_only:
    if arguments.netlist is None:
        fail("give --netlist, or --windows-only for the RTL alone")
    if arguments.spef is None and not arguments.no_spef:
        fail("give --spef, or --no-spef for a netlist without a layout")
    for path in [arguments.netlist, arguments.sdc] + ([arguments.spef] if arguments.spef else []):
        if not Path(path).is_file():
            fail(f"{path} does not exist")
    netlist = Path(arguments.netlist).resolve()
if not Path(MONITOR).is_file():
    fail(f"{MONITOR} does not exist")

design = json.loads(Path("design.json").read_text())
bench = design["bench"]
workload = next((args for args in bench["plusargs"] if "+test=workload" in args.split()), None)
if workload is None:
    fail("design.json has no +test=workload run")
plusargs = workload.split() + [f"+period_ns={design['clocks'][0]['period_ns']:g}"]

# libraries at sign-off's power corner
# Sign-off takes the typical corner unless [power] names one. The fakeram views are typical only,
# so memory power is an estimate at any corner.
power_settings = read_config(arguments.config).get("power", {})
corner = power_settings.get("corner", "TT")
libraries = [LIBRARIES / f"asap7sc7p5t_{name.format(vt=vt, corner=corner)}"
             for vt in THRESHOLDS for name in STANDARD_CELLS]
macro_libraries = [LIBRARIES / f"{macro}.lib" for macro in design["macros"]]
for path in libraries + macro_libraries:
    if not path.is_file():
        fail(f"{path} does not exist (power corner {corner})")

# memory power additions
# Sign-off adds macro_mw to each instance of the macro in every window, whatever its activity.
additions = power_settings.get("macro_mw", {})
if not additions:
    fail(f"no [power] macro_mw in {arguments.config} or its included files")
for macro, value in additions.items():
    if macro not in design["macros"]:
        fail(f"[power] macro_mw names {macro}, which is not a macro of design.json")
    if not isinstance(value, (int, float)):
        fail(f"[power] macro_mw.{macro} is not a number")
if not arguments.windows_only:
    text = netlist.read_text()
    macro_instances = {macro: len(re.findall(rf"^\s*{macro}\s+(?:\\\S+|\w+)\s*\(", text, re.M))
                       for macro in design["macros"]}
    for macro in additions:
        if macro_instances[macro] == 0:
            fail(f"[power] macro_mw names {macro}, which has no instance in {arguments.netlist}")
    added = sum(value * macro_instances[macro] for macro, value in additions.items())

# cell models
# Yosys builds each cell from its Liberty function. It leaves out the clock gates, whose
# statetable it cannot read, so they get a latch model here. Tracing is switched off around each
# model's internal nets, so that the dump holds cell pins alone.
models = work / "models"
models.mkdir(exist_ok=True)
raw = models / "cells_liberty.v"
run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {' '.join(map(str, libraries))}; "
     f"write_verilog -noattr {raw}"], models / "yosys.log")

gates = set()
cells = []
for module in re.findall(r"(?ms)^module .*?^endmodule", raw.read_text()):
    header = re.match(r"module (\w+)\((.*?)\);", module, re.S)
    if header[1].startswith("ICG"):
        gates.add(header[1])
        continue
    ports = {port.strip() for port in header[2].split(",")}
    lines = module.split("\n")
    for index, line in enumerate(lines):
        declared = re.match(r"\s*(?:reg|wire)\s+(\S+);", line)
        if declared and declared[1] not in ports:
            lines.insert(index, "  /*verilator tracing_off*/")
            break
    lines.insert(len(lines) - 1, "  /*verilator tracing_on*/")
    cells.append("\n".join(lines))
for path in libraries:
    if path.name.startswith("asap7sc7p5t_SEQ"):
        gates.update(re.findall(r"cell \((ICG\w+)\)", path.read_text()))
if not gates:
    fail("no clock gate cell found in the libraries")
for gate in sorted(gates):
    cells.append(f"module {gate} (input CLK, input ENA, input SE, output GCLK);\n"
                 "  /*verilator tracing_off*/\n"
                 "  reg enable;\n"
                 "  always_latch if (!CLK) enable = ENA | SE;\n"
                 "  /*verilator tracing_on*/\n"
                 "  assign GCLK = CLK & enable;\n"
                 "endmodule")
(models / "cells.v").write_text("\n\n".join(cells) + "\n")

# memories
# The kit's fakeram model ORs the write data into the old word, so each copy is made to
# overwrite it.
memories = []
for macro in design["macros"]:
    text = (PLATFORM / "verilog" / f"{macro}.v").read_text()
    fixed = text.replace("(wd_in) | (mem[addr_in])", "wd_in")
    if fixed == text:
        fail(f"the write of {macro}'s model is not the one this script corrects")
    memories.append(models / f"{macro}.v")
    memories[-1].write_text(fixed)

# windows from the RTL
# The bench sees only the ports, as sign-off requires, so the windows that it prints are checked
# here against the engine's state by a monitor bound into the bench for this run alone.
verilator = ["verilator", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps",
             "-j", str(arguments.threads), "--top-module", bench["top"]]
bench_files = [str(Path(path).resolve()) for path in bench["files"]]
build(verilator + ["--binary", "--Mdir", str(work / "rtl"), "-o", "rtl_sim"]
      + [str(Path(path).resolve()) for path in design["files"]]
      + [str(models / "cells.v")] + [str(path) for path in memories] + bench_files
      + [str(Path(MONITOR).resolve())],
      work / "rtl", work / "rtl_build.log")


def figures(command, log):
    text = run(command, log)
    if re.search(r"^BENCH PASS$", text, re.M) is None or "BENCH FAIL" in text:
        for line in re.findall(r"^BENCH FAIL.*$", text, re.M):
            print(line)
        fail(f"the workload run did not pass, see {log}")
    return {match[1]: int(match[2]) for match in re.finditer(r"^FIGURE (\w+) (-?\d+)$", text, re.M)}


rtl_figures = figures([str(work / "rtl" / "rtl_sim")] + plusargs, work / "rtl_run.log")
windows = {}
for window, (figure, _, _) in WINDOWS.items():
    start, end = rtl_figures.get(f"{figure}_start_ns"), rtl_figures.get(f"{figure}_end_ns")
    if start is None or end is None:
        fail(f"the workload run printed no {figure}_start_ns and {figure}_end_ns")
    if end <= start:
        fail(f"the {window} window runs from {start} to {end} ns")
    windows[window] = (start, end)
monitor = (work / "rtl_run.log").read_text(errors="replace")
if re.search(r"^INFO power windows checked against the engine's state$", monitor, re.M) is None:
    fail(f"the state monitor did not check the windows, see {work / 'rtl_run.log'}")
for line in re.findall(r"^INFO power window .*$", monitor, re.M):
    print(line)
if arguments.windows_only:
    print("PASS the windows lie in their phases, and every bank is accessed in the distribute window")
    sys.exit(0)

# gate-level simulation
# The model is driven from its own main so that a dump is open only inside each window, which
# Verilator's $dumpvars cannot do. The dumps hold the netlist alone: OpenSTA's read_vcd takes the
# identifier of a real value for a time stamp when it begins with '#', and stops with "Error: stoll"
# on such a variable of the bench.
main = work / "gate_main.cpp"
main.write_text(f"""#include <cstdio>
#include <memory>
#include <string>
#include <vector>
#include "verilated.h"
#include "verilated_vcd_c.h"
#include "V{bench['top']}.h"

struct Window {{
    std::string file;
    uint64_t start;
    uint64_t end;
}};

int main(int argc, char** argv) {{
    std::vector<Window> windows;
    for (int index = 1; index < argc; ++index) {{
        char file[4096];
        unsigned long long start, end;
        if (std::sscanf(argv[index], "+window=%4095[^,],%llu,%llu", file, &start, &end) == 3)
            windows.push_back({{file, start, end}});
    }}
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    auto top = std::make_unique<V{bench['top']}>(context.get(), "TOP");
    if (context->timeprecision() != -12) {{
        std::fprintf(stderr, "time precision 1e%d s, not 1 ps\\n", context->timeprecision());
        return 1;
    }}
    auto trace = std::make_unique<VerilatedVcdC>();
    top->trace(trace.get(), 99);
    trace->dumpvars(99, "TOP.{bench['top']}.dut");
    size_t next = 0;
    bool open = false;
    top->eval();
    while (!context->gotFinish() && top->eventsPending()) {{
        uint64_t slot = top->nextTimeSlot();
        while (next < windows.size()) {{
            if (!open && slot > windows[next].start) {{
                trace->open(windows[next].file.c_str());
                trace->dump(windows[next].start);
                open = true;
            }}
            if (open && slot >= windows[next].end) {{
                trace->dump(windows[next].end);
                trace->close();
                open = false;
                ++next;
                continue;
            }}
            break;
        }}
        context->time(slot);
        top->eval();
        if (open)
            trace->dump(slot);
    }}
    top->final();
    if (next != windows.size()) {{
        std::fprintf(stderr, "power window %zu of %zu not closed\\n", next + 1, windows.size());
        return 1;
    }}
    return 0;
}}
""")
# Verilator 5.046 stops in V3Localize with an internal error on the placed netlist when tracing
# is on, so its gate optimization is switched off. The C++ is compiled unoptimized, which builds
# in 2 minutes instead of 9 and runs the workload in 20 s instead of 11.
build(verilator + ["--cc", "--exe", "--build", "--trace", "--trace-underscore", "-fno-gate",
                   "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0",
                   "--Mdir", str(work / "gate"), "-o", "gate_sim", str(netlist), str(models / "cells.v")]
      + [str(path) for path in memories] + bench_files + [str(main)],
      work / "gate", work / "gate_build.log", timeout=7200)

dumps = {window: work / f"{window}.vcd" for window in windows}
for path in dumps.values():
    path.unlink(missing_ok=True)

# The main keeps one dump open at a time, and the distribute window lies inside the partition
# phase, so overlapping windows are dumped in further runs of the same model.
passes = []
for window in sorted(windows, key=lambda window: windows[window][0]):
    free = next((group for group in passes if windows[group[-1]][1] <= windows[window][0]), None)
    if free is None:
        passes.append([window])
    else:
        free.append(window)
for number, group in enumerate(passes, 1):
    window_args = [f"+window={dumps[window]},{windows[window][0] * 1000},{windows[window][1] * 1000}"
                   for window in group]
    gate_figures = figures([str(work / "gate" / "gate_sim")] + plusargs + window_args,
                           work / f"gate_run{number}.log")
    for figure in sorted(rtl_figures):
        if figure.endswith("_ns") and gate_figures.get(figure) != rtl_figures[figure]:
            fail(f"{figure} is {gate_figures.get(figure)} on the netlist and {rtl_figures[figure]} on the RTL")


def clock_periods(path):
    """Period in ns of each clock port of the top, from its edges in a dump."""
    codes, scopes, edges, time = {}, [], {}, None
    with open(path) as dump:
        for line in dump:
            if line.startswith("$enddefinitions"):
                break
            words = line.split()
            if words[:1] == ["$scope"]:
                scopes.append(words[2])
            elif words[:1] == ["$upscope"]:
                scopes.pop()
            elif words[:1] == ["$var"] and scopes == ["TOP", bench["top"], "dut"] and words[4] in clocks:
                codes[words[3]] = words[4]
        for line in dump:
            if line.startswith("#"):
                time = int(line[1:])
            elif line[:1] in "01" and line[1:].strip() in codes:
                edges.setdefault(codes[line[1:].strip()], []).append(time)
    periods = {}
    for port in clocks:
        times = edges.get(port, [])[1:]
        periods[port] = 2 * (times[-1] - times[0]) / (len(times) - 1) / 1000 if len(times) > 2 else None
    return periods


clocks = {clock["port"]: clock["period_ns"] for clock in design["clocks"]}
for window, path in dumps.items():
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"no dump for the {window} window")
    for port, period in clock_periods(path).items():
        if period is None or abs(period - clocks[port]) > 0.01 * clocks[port]:
            fail(f"{port} runs at {period} ns in the {window} window, not {clocks[port]:g} ns")

# power in each window
scripts = {}
for window in windows:
    script = work / f"{window}_power.tcl"
    lines = [f"read_liberty {path}" for path in libraries + macro_libraries]
    lines += [f"read_verilog {netlist}", "link_design strsort", f"read_sdc {Path(arguments.sdc).resolve()}"]
    if arguments.spef:
        lines += [f"read_spef {Path(arguments.spef).resolve()}", "report_parasitic_annotation",
                  'puts "instances [llength [get_cells *]]"']
    lines += [f"read_vcd -scope TOP/{bench['top']}/dut {dumps[window]}",
              "report_activity_annotation", "report_power -digits 6"]
    script.write_text("\n".join(lines) + "\n")
    scripts[window] = script
pending = list(scripts.items())
running = {}
while pending or running:
    while pending and len(running) < max(1, arguments.jobs):
        window, script = pending.pop(0)
        log = open(work / f"{window}_power.log", "w")
        running[window] = (subprocess.Popen(["sta", "-no_splash", "-exit", str(script)], stdout=log,
                                            stderr=subprocess.STDOUT, cwd=work), log)
    window, (process, log) = next(iter(running.items()))
    try:
        code = process.wait(timeout=3600)
    except subprocess.TimeoutExpired:
        process.kill()
        fail(f"sta timed out on the {window} window")
    log.close()
    del running[window]
    if code != 0:
        fail(f"sta exited with {code} on the {window} window, see {log.name}")

GROUP = r"^{name}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+%$"
power = {}
for window in windows:
    report = (work / f"{window}_power.log").read_text(errors="replace")
    if re.search(r"^Error", report, re.M):
        fail(f"sta reported an error on the {window} window, see {window}_power.log")
    if arguments.spef:
        unannotated = re.search(r"^Found (\d+) unannotated drivers", report, re.M)
        partial = re.search(r"^Found (\d+) partially unannotated drivers", report, re.M)
        instances = re.search(r"^instances (\d+)$", report, re.M)
        if not (unannotated and partial and instances):
            fail(f"no parasitic annotation report for the {window} window")
        if int(partial[1]) > 0 or int(unannotated[1]) > 0.01 * int(instances[1]):
            fail(f"{unannotated[1]} drivers without parasitics and {partial[1]} partly without them")
    annotation = dict((name, int(count)) for name, count in
                      re.findall(r"^(vcd|saif|user|input|unannotated)\s+(\d+)\s*$", report, re.M))
    if "vcd" not in annotation or "unannotated" not in annotation:
        fail(f"no activity annotation counts for the {window} window")
    share = annotation["vcd"] / sum(annotation.values())
    if share < MIN_ANNOTATED:
        fail(f"the dump annotates {share:.1%} of the pins in the {window} window, below {MIN_ANNOTATED:.0%}")
    groups = {}
    for name in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
        match = re.search(GROUP.format(name=name), report, re.M)
        if match is None:
            fail(f"no {name} row in the power report of the {window} window")
        groups[name] = [float(value) * 1e3 for value in match.groups()]
    power[window] = {"cells": sum(groups[name][3] for name in ("Sequential", "Combinational", "Clock")),
                     "macros": groups["Macro"][3], "annotated": share, "groups": groups}

# result
run_name = arguments.run or f"the netlist {arguments.netlist}"
for window in windows:
    power[window]["memory"] = power[window]["macros"] + added
    power[window]["total"] = power[window]["cells"] + power[window]["memory"]
reference = power[REFERENCE]["cells"]
if reference <= 0:
    fail("full-load standard-cell power is not positive")
limits = {"idle": arguments.idle_max, "partial": arguments.partial_max}
ratios = {window: 100 * power[window]["cells"] / reference for window in windows}

print(f"netlist {arguments.netlist}")
print(f"parasitics {arguments.spef or 'none'}")
print(f"run {run_name}")
print(f"corner {corner}; memory power is an estimate: typical-only fakeram views plus [power] macro_mw "
      + ", ".join(f"{macro} {value:g} mW x {macro_instances[macro]}" for macro, value in additions.items())
      + f" = {added:.3f} mW in every window")
print(f"{'window':<12}{'from ns':>9}{'to ns':>9}{'cells mW':>11}{'seq mW':>9}{'comb mW':>9}{'clock mW':>10}"
      f"{'macro lib mW':>14}{'memory mW':>11}{'total mW':>10}{'annotated':>11}")
for window, (start, end) in windows.items():
    groups = power[window]["groups"]
    print(f"{window:<12}{start:>9}{end:>9}{power[window]['cells']:>11.3f}{groups['Sequential'][3]:>9.3f}"
          f"{groups['Combinational'][3]:>9.3f}{groups['Clock'][3]:>10.3f}{power[window]['macros']:>14.3f}"
          f"{power[window]['memory']:>11.3f}{power[window]['total']:>10.3f}{power[window]['annotated']:>11.1%}")
peak = power["distribute"]["cells"]
print(f"INFO against the distribute window instead: idle {100 * power['idle']['cells'] / peak:.1f}%, "
      f"partial {100 * power['partial']['cells'] / peak:.1f}%; the distribute window is "
      f"{ratios['distribute']:.1f}% of full load")

# table for the documents
# Rows follow the specification's loads, with the distribute window after full load for comparison.
rows = []
for window in ("idle", "partition", "distribute", "partial"):
    start, end = windows[window]
    if window == REFERENCE:
        ratio = "reference"
    elif window in limits:
        ratio = f"{ratios[window]:.1f}% ({limits[window]:g}%)"
    else:
        ratio = f"{ratios[window]:.1f}% (no limit)"
    rows.append((WINDOWS[window][1], f"`+test=workload`, {BATCHES[window]}, {start} to {end}", WINDOWS[window][2],
                 f"{power[window]['cells']:.3f}", f"{power[window]['memory']:.3f}", f"{power[window]['total']:.3f}",
                 ratio))
header = ("Load", "Bench run and window (ns)", "How the window was found",
          "Standard cells (mW)", "Memory, estimate (mW)", "Total (mW)", "Ratio to full load (limit)")
title = f"Power of {run_name} at {corner}"
rst = [f".. generated by scripts/power_ratio.py from {arguments.netlist}", "",
       f".. list-table:: {title}", "   :header-rows: 1", "   :widths: 16 18 30 9 9 9 9", ""]
for row in (header,) + tuple(rows):
    rst += [f"   {'*' if index == 0 else ' '} - {cell.replace('`', '``')}" for index, cell in enumerate(row)]
(work / "power_table.rst").write_text("\n".join(rst) + "\n")
markdown = [f"<!-- generated by scripts/power_ratio.py from {arguments.netlist} -->", "", f"{title}:", "",
            "| " + " | ".join(header) + " |", "|" + "---|" * len(header)]
markdown += ["| " + " | ".join(row) + " |" for row in rows]
(work / "power_table.md").write_text("\n".join(markdown) + "\n")
print(f"table {work / 'power_table.rst'} and {work / 'power_table.md'}")

verdicts = []
for window, limit in limits.items():
    passed = ratios[window] <= limit
    verdicts.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {window} {ratios[window]:.1f}% of full load, the partition phase "
          f"(limit {limit:g}%)")
if not all(verdicts):
    sys.exit(1)
