import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_models
from fetch_check import models
from gate_models import Failure

REPOSITORY = gate_models.REPOSITORY
LOCKSTEP = REPOSITORY / "tb" / "gating_lockstep.sv"
HOLD = REPOSITORY / "tb" / "gate_hold_check.sv"
REFETCH_HALTS = REPOSITORY / "tb" / "refetch_halts.sv"
PREFIX = "frozen_"
# clock gate instances added after the freeze, held open in the hold run
NEW_GATES = ("u_data_gate", "u_item_gate", "u_event_gate", "u_gate_loader")
OPEN_GATES = 7
RUN_SECONDS = 300

results = []


def check(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)


def git(*arguments):
    result = subprocess.run(["git", "-C", str(REPOSITORY)] + list(arguments), capture_output=True, timeout=300)
    message = result.stderr.decode(errors="replace").strip().splitlines()
    return result.returncode, result.stdout, message[0] if message else ""


def extract(commit, path, folder):
    status, text, message = git("show", f"{commit}:{path}")
    if status != 0:
        raise Failure(f"{path} cannot be read at commit {commit}: {message}")
    (folder / path).parent.mkdir(parents=True, exist_ok=True)
    (folder / path).write_bytes(text)
    return text


def history_copy(commit, work):
    """design.json and the RTL that it names, as the repository's history holds them at the commit."""
    gate_models.require("git")
    status, top, message = git("rev-parse", "--show-toplevel")
    if status != 0 or Path(top.decode().strip()).resolve() != REPOSITORY.resolve():
        raise Failure(f"{REPOSITORY} is no git checkout of its own ({message or 'another repository holds it'}), "
                      f"so the RTL freeze {commit} cannot be taken from its history; give GATING_REFERENCE, "
                      "a copy of the project at the freeze")
    status, found, _ = git("rev-parse", "--verify", "--quiet", f"{commit}^{{commit}}")
    if status != 0:
        _, shallow, _ = git("rev-parse", "--is-shallow-repository")
        history = "the shallow clone's history" if shallow.strip() == b"true" else "the history"
        raise Failure(f"{history} holds no commit {commit}, the RTL freeze; fetch the full history, or give "
                      "GATING_REFERENCE, a copy of the project at the freeze")
    full = found.decode().strip()

    folder = work / "reference"
    shutil.rmtree(folder, ignore_errors=True)
    design = json.loads(extract(full, "design.json", folder))
    for path in design["files"]:
        extract(full, path, folder)
    print(f"INFO reference: commit {full}, design.json and {len(design['files'])} RTL files in {folder}", flush=True)
    return folder


def given_copy(given, work):
    """design.json and the RTL that it names, copied from a given copy of the project at the freeze."""
    if not (given / "design.json").is_file():
        raise Failure(f"{given} holds no design.json, so it is no copy of the project at the freeze")
    folder = work / "reference"
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    shutil.copyfile(given / "design.json", folder / "design.json")
    design = json.loads((given / "design.json").read_text())
    for path in design["files"]:
        if not (given / path).is_file():
            raise Failure(f"{given} holds no {path}, which its design.json names")
        (folder / path).parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(given / path, folder / path)
    print(f"INFO reference: {given}, design.json and {len(design['files'])} RTL files in {folder}", flush=True)
    return folder


def frozen_copy(reference, work):
    """The reference RTL with every module and package renamed, so that it can run beside the design."""
    design = json.loads((reference / "design.json").read_text())
    sources = [reference / path for path in design["files"]]
    texts = {path: path.read_text() for path in sources}
    names = set()
    for text in texts.values():
        names.update(re.findall(r"^\s*(?:module|package)\s+(\w+)", text, re.M))
    if "strsort" not in names:
        raise Failure(f"no module strsort in the reference RTL at {reference}")
    pattern = re.compile(r"\b(" + "|".join(sorted(names, key=len, reverse=True)) + r")\b")
    folder = work / "frozen"
    folder.mkdir(parents=True, exist_ok=True)
    copies = []
    for path, text in texts.items():
        copies.append(folder / path.name)
        copies[-1].write_text(pattern.sub(lambda match: PREFIX + match[1], text))
    return copies


def open_gates(work, files):
    """The clock gate models that models() wrote, changed so that the new gates pass every edge."""
    text = files[0].read_text()
    test = " || ".join(f'path.substr(index, index + {len(name) + 1}) == ".{name}."' for name in NEW_GATES)
    opened = re.sub(r"  assign (\w+) = (\w+) & open;\n",
                    "  reg held_open;\n"
                    "  initial begin\n"
                    "    string path;\n"
                    "    path = $sformatf(\"%m\");\n"
                    "    held_open = 0;\n"
                    "    for (int index = 0; index + 1 < path.len(); index++)\n"
                    f"      if ({test})\n"
                    "        held_open = 1;\n"
                    "    if (held_open)\n"
                    "      $display(\"clock gate held open: %m\");\n"
                    "  end\n"
                    r"  assign \1 = \2 & (open | held_open);" "\n", text)
    if opened == text or "module ICG" not in text:
        raise Failure(f"{files[0]} holds no clock gate model that this script can open")
    path = work / "clock_gates_open.v"
    path.write_text(opened)
    return [path] + files[1:]


def build(work, sources, jobs, top):
    gate_models.run(["verilator", "--binary", "--timing", "-j", str(jobs), "--timescale", "1ns/1ps",
                     "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique", "--x-assign", "unique",
                     "--top-module", top, "--Mdir", str(work / "obj"), "-o", "bench",
                     f"-I{REPOSITORY / 'rtl'}", f"-I{REPOSITORY / 'tb'}"] + [str(path) for path in sources],
                    work / "build.log", timeout=3600)
    return work / "obj" / "bench"


def lockstep_summary(text):
    summary = re.search(r"^gating lockstep: (\d+) clk edges, (.*)$", text, re.M)
    if "gating lockstep in" not in text:
        return None, "the lockstep was not bound"
    if summary is None or int(summary[1]) == 0:
        return None, "no clk edge was compared"
    return True, f"{summary[1]} clk edges, {summary[2]}"


def hold_summary(text):
    opened = len(re.findall(r"^clock gate held open: ", text, re.M))
    if opened != OPEN_GATES:
        return None, f"{opened} clock gates held open, not {OPEN_GATES}"
    expected = len(re.findall(r"^bind ", HOLD.read_text(), re.M))
    found = re.findall(r"^gate hold check (.+?): (\d+) flops, (\d+) edges, (\d+) with the gate off$", text, re.M)
    if len(found) != expected:
        return None, f"{len(found)} of {expected} gate hold checks reported"
    if any(int(edges) == 0 for _, _, edges, _ in found):
        return None, "a gate hold check saw no edge"
    return True, "; ".join(f"{name} {flops} flops off at {off} of {edges} edges" for name, flops, edges, off in found)


def run_bench(kind, binary, plusargs, period, log, summary):
    try:
        result = subprocess.run([str(binary)] + plusargs.split() + [period], cwd=REPOSITORY, capture_output=True,
                                text=True, timeout=RUN_SECONDS)
        text = result.stdout + result.stderr
        status = result.returncode
    except subprocess.TimeoutExpired:
        text, status = "", f"timed out after {RUN_SECONDS} s"
    log.write_text(text)
    name = f"{kind} " + plusargs.replace("+", "").replace(" ", ",")
    failed = [line for line in text.splitlines() if re.search(r"BENCH FAIL|%Error|%Fatal", line)]
    found, detail = summary(text)
    halts = re.search(r"^refetch halts: (\d+) wanted in REFETCH, (\d+) confirmed, (\d+) in its first cycle", text, re.M)
    if halts is None:
        found, detail = None, "the refetch halt monitor printed no summary"
    elif int(halts[1]) > 0:
        detail += f"; {halts[2]} halts in REFETCH, {halts[3]} in its first cycle"
    if status != 0 or failed or re.search(r"^BENCH PASS$", text, re.M) is None:
        check(name, False, failed[0] if failed else f"exit {status}, see {log}")
    elif found is None:
        check(name, False, f"{detail}, see {log}")
    else:
        check(name, True, detail)


def main():
    parser = argparse.ArgumentParser(description="the bench with the frozen RTL in lockstep beside the design")
    parser.add_argument("--reference", type=Path,
                        help="a copy of the project at the RTL freeze, with its design.json, in place of --freeze")
    parser.add_argument("--freeze", help="the RTL freeze commit, taken from the repository's history")
    parser.add_argument("--mended", action="append", default=[],
                        help="an RTL file that a mend other than a clock gate changed after the freeze; the "
                             "reference takes it from the design under check (repeatable)")
    parser.add_argument("--work", type=Path, default=REPOSITORY / "build" / "gating_check")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()
    if (arguments.reference is None) == (arguments.freeze is None):
        parser.error("give either --reference or --freeze")
    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)

    builds = []
    step = "reference"
    try:
        reference = given_copy(arguments.reference.resolve(), work) if arguments.reference else \
            history_copy(arguments.freeze, work)
        if not (reference / "design.json").is_file():
            raise Failure(f"{reference} holds no design.json, so it is no copy of the project at the freeze")
        if arguments.mended:
            step = "mended"
            frozen_files = json.loads((reference / "design.json").read_text())["files"]
            for path in arguments.mended:
                if path not in frozen_files:
                    raise Failure(f"{path} is not an RTL file of the reference's design.json")
                if not (REPOSITORY / path).is_file():
                    raise Failure(f"{path} is not in the design under check")
                shutil.copyfile(REPOSITORY / path, reference / path)
                print(f"INFO mended: {path} taken from the design under check into the reference", flush=True)
        step = "build"
        gate_models.require("verilator")
        design = json.loads((REPOSITORY / "design.json").read_text())
        bench = design["bench"]
        rtl = [REPOSITORY / path for path in design["files"]]
        bench_files = [REPOSITORY / path for path in bench["files"]]

        # the design with its gates beside the frozen RTL
        lockstep = work / "lockstep"
        lockstep.mkdir(exist_ok=True)
        frozen = frozen_copy(reference, lockstep)
        sources = models(lockstep, rtl) + rtl + frozen + bench_files + [LOCKSTEP, REFETCH_HALTS]
        builds.append(("lockstep", build(lockstep, sources, arguments.jobs, bench["top"]), lockstep_summary))

        # the design with its new gates held open, and a hold check on each of them
        hold = work / "hold"
        hold.mkdir(exist_ok=True)
        sources = open_gates(hold, models(hold, rtl)) + rtl + bench_files + [HOLD, REFETCH_HALTS]
        builds.append(("hold", build(hold, sources, arguments.jobs, bench["top"]), hold_summary))
    except Failure as failure:
        check(step, False, str(failure))
    else:
        period = f"+period_ns={design['clocks'][0]['period_ns']}"
        for kind, binary, summary in builds:
            for index, plusargs in enumerate(bench["plusargs"]):
                run_bench(kind, binary, plusargs, period, binary.parent.parent / f"run{index}.log", summary)

    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 0 if results and failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
