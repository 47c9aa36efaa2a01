import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_models
from fetch_check import models
from gate_models import Failure

REPOSITORY = gate_models.REPOSITORY
CHECKS = [REPOSITORY / "tb" / name for name in ("handshake_check.sv", "sequencer_check.sv", "clock_gate_check.sv",
                                                  "reset_state_check.sv", "lane_check.sv", "macro_hold_check.sv",
                                                  "compactor_check.sv")]
RUN_SECONDS = 120

# The bist run again from random register and memory contents, so that a register that the core
# reset fails to clear shows. The Verilator seed is fixed so that the run repeats.
RANDOM_START = ("+test=bist +seed=8", "+verilator+rand+reset+2 +verilator+seed+5")

# The proof keeps the sequencer, the BIST engine, the root gate enables and their clock gates, and
# cuts every other unit and the macros, whose outputs then take any value in every cycle.
PROOF_CHECK = REPOSITORY / "tb" / "mbist_go_check.sv"
PROOF_GATE = REPOSITORY / "tb" / "clock_gate_formal.v"
PROOF_CUT = ["control_registers", "axi_master", "refetch_unit", "pointer_loader", "record_buffer", "read_aligner",
             "partition_lane", "write_compactor", "writeback"]
PROOF_SECONDS = 900

# each check's instances (none: one or more, as bound), and its summary line with the counts that
# show it had something to judge
BANNERS = {"handshake": 4, "sequencer": 1, "datapath gate": 1, "clock gate": None, "reset state": 3, "lane": 4,
           "macro": 9, "compactor": 1}
SUMMARIES = {
    "handshake": re.compile(r"^handshake check (\S+): (\d+) launches, (\d+) held cycles, (\d+) requests, "
                            r"(\d+) acknowledges$", re.M),
    "sequencer": re.compile(r"^sequencer check (\S+): (\d+) edges in LOAD and REFETCH, (\d+) with the data "
                            r"gate open, (\d+) lane loads$", re.M),
    "datapath gate": re.compile(r"^datapath gate check (\S+): (\d+) edges with a command, (\d+) edges gated$", re.M),
    "clock gate": re.compile(r"^clock gate check (\S+): (\d+) edges passed, (\d+) held$", re.M),
    "reset state": re.compile(r"^reset state check (\S+): (\d+) edges after a reset, (\d+) flops$", re.M),
    "lane": re.compile(r"^lane check (\S+): (\d+) records classified, (\d+) with a known length$", re.M),
    "macro": re.compile(r"^macro check (\S+): (\d+) reads, (\d+) writes$", re.M),
    "compactor": re.compile(r"^compactor check (\S+): (\d+) count groups, (\d+) edges held$", re.M),
}
# kinds reported in one line over all their instances, with the meaning of each count
GROUPED = {"lane": ("lanes", "records classified", "with a known length"), "macro": ("macros", "reads", "writes")}

results = []
totals = {}
summaries = {}


def check(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)


def run_bench(binary, plusargs, period, log, options="", label="", counted=True):
    try:
        result = subprocess.run([str(binary)] + plusargs.split() + options.split() + [period], cwd=REPOSITORY,
                                capture_output=True, text=True, timeout=RUN_SECONDS)
        text = result.stdout + result.stderr
        status = result.returncode
    except subprocess.TimeoutExpired:
        text, status = "", f"timed out after {RUN_SECONDS} s"
    log.write_text(text)
    name = plusargs.replace("+", "").replace(" ", ",") + label

    failed = [line for line in text.splitlines() if re.search(r"BENCH FAIL|%Error|%Fatal", line)]
    bound = {kind: text.count(f"{kind} check in ") for kind in BANNERS}
    missing = [kind for kind, count in BANNERS.items() if bound[kind] == 0 or (count and bound[kind] != count)]
    unread = []
    for kind, pattern in SUMMARIES.items():
        found = pattern.findall(text)
        if len(found) != bound[kind]:
            unread.append(kind)
        for match in found if counted else []:
            summaries[(kind, match[0])] = summaries.get((kind, match[0]), 0) + 1
            counts = totals.setdefault((kind, match[0]), [0] * (len(match) - 1))
            for index, value in enumerate(match[1:]):
                counts[index] += int(value)
    if status != 0 or failed or missing or unread or re.search(r"^BENCH PASS$", text, re.M) is None:
        if failed:
            reason = failed[0]
        elif missing:
            reason = f"not bound: {', '.join(missing)}"
        elif unread:
            reason = f"no summary from: {', '.join(unread)}"
        else:
            reason = f"exit {status}, see {log}"
        check(name, False, reason)
    else:
        check(name, True, "passed")


def prove_mbist_go(work, rtl):
    """BIST's go never arrives while the engine is busy, from a start of zeros with scan off."""
    folder = work / "mbist_go_proof"
    folder.mkdir(parents=True, exist_ok=True)
    cut = " ".join(f"{unit}*" for unit in PROOF_CUT)
    sources = " ".join(str(path) for path in rtl)
    (folder / "proof.sby").write_text(f"""[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_slang --keep-hierarchy --blackboxed-module ICGx1_ASAP7_75t_R --blackboxed-module fakeram_32x46 --blackboxed-module fakeram_256x128 --top strsort {sources} {PROOF_CHECK.name}
read_verilog -formal -overwrite {PROOF_GATE.name}
hierarchy -top strsort
blackbox {cut}
hierarchy -top strsort
cutpoint -blackbox
prep -top strsort
flatten
setundef -undriven -anyseq
zinit -all
techmap
opt -fast
setundef -anyseq

[files]
{PROOF_CHECK}
{PROOF_GATE}
""")
    log = folder / "sby.log"
    model_log = folder / "proof" / "model" / "design_aiger.log"
    try:
        gate_models.require("sby", "yosys", "yosys-abc")
        result = subprocess.run(["sby", "-f", "proof.sby"], cwd=folder, capture_output=True, text=True,
                                timeout=PROOF_SECONDS)
    except Failure as failure:
        check("mbist go proof", False, str(failure))
        return
    except subprocess.TimeoutExpired:
        check("mbist go proof", False, f"sby timed out after {PROOF_SECONDS} s")
        return
    text = result.stdout + result.stderr
    log.write_text(text)
    proved = re.search(r"Proved output 0 in frame (\d+)", text)
    flops = re.findall(r"^\s*(\d+)\s+\$_FF_$", model_log.read_text(errors="replace"), re.M) if model_log.is_file() else []
    if result.returncode != 0 or "DONE (PASS, rc=0)" not in text or proved is None or not flops:
        status = re.findall(r"DONE \((\w+), rc=\d+\)", text)
        check("mbist go proof", False, f"sby {status[-1] if status else 'gave no verdict'}, see {log}")
    else:
        check("mbist go proof", True, f"go never meets a busy engine, proved at frame {proved[1]} over {flops[-1]} flops")


def main():
    parser = argparse.ArgumentParser(description="the bench with checks bound into the design, and the proof that BIST's go "
                                                 "never meets a busy engine")
    parser.add_argument("--work", type=Path, default=REPOSITORY / "build" / "bound_checks")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()
    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)

    try:
        gate_models.require("verilator")
        design = json.loads((REPOSITORY / "design.json").read_text())
        bench = design["bench"]
        rtl = [REPOSITORY / path for path in design["files"]]
        sources = models(work, rtl) + rtl + [REPOSITORY / path for path in bench["files"]] + CHECKS
        gate_models.run(["verilator", "--binary", "--timing", "-j", str(arguments.jobs), "--timescale", "1ns/1ps",
                         "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique", "--x-assign", "unique",
                         "--top-module", bench["top"], "--Mdir", str(work / "obj"), "-o", "bench",
                         f"-I{REPOSITORY / 'rtl'}", f"-I{REPOSITORY / 'tb'}"] + [str(path) for path in sources],
                        work / "build.log")
    except Failure as failure:
        check("build", False, str(failure))
    else:
        period = f"+period_ns={design['clocks'][0]['period_ns']}"
        for index, plusargs in enumerate(bench["plusargs"]):
            run_bench(work / "obj" / "bench", plusargs, period, work / f"run{index}.log")
        plusargs, options = RANDOM_START
        if plusargs not in bench["plusargs"]:
            check("random start", False, f"the bench has no run {plusargs}")
        else:
            run_bench(work / "obj" / "bench", plusargs, period, work / "random_start.log", options, " from a random start",
                      counted=False)

        # every instance must have had something to judge over the bench's own runs
        gates = []
        grouped = {kind: [] for kind in GROUPED}
        for (kind, where), counts in sorted(totals.items()):
            judged = counts[0] > 0 and all(value > 0 for value in counts[1:])
            if kind == "handshake":
                detail = f"{counts[0]} launches, {counts[1]} held cycles, {counts[2]} requests, {counts[3]} acknowledges"
            elif kind == "sequencer":
                detail = f"{counts[0]} edges in LOAD and REFETCH, {counts[1]} with the data gate open, {counts[2]} lane loads"
            elif kind == "datapath gate":
                detail = f"{counts[0]} edges with a command, {counts[1]} edges gated"
            elif kind == "compactor":
                detail = f"{counts[0]} count groups, {counts[1]} edges held"
            elif kind == "reset state":
                detail = f"{counts[0]} edges after a reset, {counts[1] // summaries[(kind, where)]} flops"
            elif kind in GROUPED:
                grouped[kind].append((where, judged, counts))
                continue
            else:
                gates.append((where, judged, counts))
                continue
            check(f"{kind} check in {where.removeprefix('strsort_tb.dut.')}", judged,
                  detail if judged else f"nothing to judge: {detail}")

        # one line for all clock gates, naming any that never passed or never held an edge
        idle = [where.removeprefix("strsort_tb.dut.").removesuffix(".u_clock_gate_check") for where, judged, _ in gates
                if not judged]
        passed = sum(counts[0] for _, _, counts in gates)
        held = sum(counts[1] for _, _, counts in gates)
        check("clock gate check", bool(gates) and not idle,
              f"{len(gates)} gates, {passed} edges passed, {held} held" if gates and not idle
              else f"{len(gates)} gates; never both passed and held an edge: {', '.join(idle) or 'none bound'}")

        for kind, (plural, first, second) in GROUPED.items():
            instances = grouped[kind]
            idle = [where.removeprefix("strsort_tb.dut.") for where, judged, _ in instances if not judged]
            detail = (f"{len(instances)} {plural}, {sum(counts[0] for _, _, counts in instances)} {first}, "
                      f"{sum(counts[1] for _, _, counts in instances)} {second}")
            check(f"{kind} check", len(instances) == BANNERS[kind] and not idle,
                  detail if not idle else f"{detail}; nothing to judge in {', '.join(idle)}")

    prove_mbist_go(work, [REPOSITORY / path for path in json.loads((REPOSITORY / "design.json").read_text())["files"]])

    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 0 if results and failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
