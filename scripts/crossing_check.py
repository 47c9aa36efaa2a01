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
CHECK = REPOSITORY / "tb" / "crossing_path_check.sv"
# The bench places hclk at one of 13 phases against clk, chosen by the seed. The resets run is
# repeated at the other twelve, so that each reset sweep meets the crossings at every phase.
PHASES = 13
RESETS_SEED = 9
PHASE_RUNS = [f"+test=resets +seed={seed}" for seed in range(PHASES) if seed != RESETS_SEED]
RUN_SECONDS = 120

EVENT_BOUND = re.compile(r"^crossing event check in (\S+)$", re.M)
EVENT_SUMMARY = re.compile(r"^crossing event check (\S+): (\d+) events, path (\d+) to (\d+) edges, "
                           r"(\d+) reset changes masked, the oldest at (\d+) edges$", re.M)
RESET_BOUND = re.compile(r"^crossing reset check in (\S+)$", re.M)
RESET_SUMMARY = re.compile(r"^crossing reset check (\S+): (\d+) changes, path (\d+) to (\d+) edges$", re.M)

results = []
events_seen = {}
event_paths = []
reset_paths = []
masked_ages = []


def edges(count):
    return f"{count} edge" if count == 1 else f"{count} edges"


def check(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)


def summary(text):
    """The run's totals, or None and the reason when a bound check did not report."""
    bound = set(EVENT_BOUND.findall(text))
    reset_bound = set(RESET_BOUND.findall(text))
    crossings = {match[0]: match for match in EVENT_SUMMARY.findall(text)}
    resets = {match[0]: match for match in RESET_SUMMARY.findall(text)}
    if not bound or not reset_bound:
        return None, "the check was not bound"
    if bound != crossings.keys() or reset_bound != resets.keys():
        return None, "a bound check printed no summary"
    if not any(int(changes) for _, changes, _, _ in resets.values()):
        return None, "no change of a reset_sync input was measured"

    for name, events, shortest, longest, masked, oldest in crossings.values():
        events_seen[name] = events_seen.get(name, 0) + int(events)
        if int(events):
            event_paths.extend([int(shortest), int(longest)])
        if int(masked):
            masked_ages.append(int(oldest))
    for _, changes, shortest, longest in resets.values():
        if int(changes):
            reset_paths.extend([int(shortest), int(longest)])
    events = sum(int(match[1]) for match in crossings.values())
    masked = sum(int(match[4]) for match in crossings.values())
    paths = [int(match[index]) for match in crossings.values() if int(match[1]) for index in (2, 3)]
    path = f"event path {min(paths)} to {max(paths)} edges" if paths else "no event"
    oldest = max(int(match[5]) for match in crossings.values())
    return True, f"{events} events on {len(crossings)} crossings, {path}, {masked} reset changes masked" + \
        (f" (the oldest {edges(oldest)} into the synchronizer)" if masked else "")


def run_bench(binary, plusargs, period, log):
    try:
        result = subprocess.run([str(binary)] + plusargs.split() + [period], cwd=REPOSITORY, capture_output=True,
                                text=True, timeout=RUN_SECONDS)
        text = result.stdout + result.stderr
        status = result.returncode
    except subprocess.TimeoutExpired:
        text, status = "", f"timed out after {RUN_SECONDS} s"
    log.write_text(text)
    name = plusargs.replace("+", "").replace(" ", ",")
    failed = [line for line in text.splitlines() if re.search(r"BENCH FAIL|%Error|%Fatal", line)]
    # the bench's own failures come after those of the crossing check
    failed.sort(key=lambda line: "crossing" not in line)
    found, detail = summary(text)
    if status != 0 or failed or re.search(r"^BENCH PASS$", text, re.M) is None:
        reason = failed[0] if failed else f"exit {status}, see {log}"
        check(name, False, f"{reason} ({len(failed)} failure lines)" if len(failed) > 1 else reason)
    elif found is None:
        check(name, False, f"{detail}, see {log}")
    else:
        check(name, True, detail)


def main():
    parser = argparse.ArgumentParser(description="the bench with the crossing path check bound into every pulse_sync and reset_sync")
    parser.add_argument("--work", type=Path, default=REPOSITORY / "build" / "crossing_check")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()
    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)

    try:
        gate_models.require("verilator")
        design = json.loads((REPOSITORY / "design.json").read_text())
        bench = design["bench"]
        rtl = [REPOSITORY / path for path in design["files"]]
        sources = models(work, rtl) + rtl + [REPOSITORY / path for path in bench["files"]] + [CHECK]
        gate_models.run(["verilator", "--binary", "--timing", "-j", str(arguments.jobs), "--timescale", "1ns/1ps",
                         "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique", "--x-assign", "unique",
                         "--top-module", bench["top"], "--Mdir", str(work / "obj"), "-o", "bench",
                         f"-I{REPOSITORY / 'rtl'}", f"-I{REPOSITORY / 'tb'}"] + [str(path) for path in sources],
                        work / "build.log")
    except Failure as failure:
        check("build", False, str(failure))
    else:
        period = f"+period_ns={design['clocks'][0]['period_ns']}"
        for index, plusargs in enumerate(bench["plusargs"] + PHASE_RUNS):
            run_bench(work / "obj" / "bench", plusargs, period, work / f"run{index}.log")

        # every crossing delivered events somewhere, so that its path was measured
        idle = sorted(name for name, events in events_seen.items() if events == 0)
        if not events_seen or idle or not reset_paths:
            check("paths", False, f"no event through {', '.join(idle)}" if idle else "nothing was measured")
        else:
            check("paths", min(event_paths) > max(reset_paths),
                  f"{len(events_seen)} crossings, event path {min(event_paths)} to {max(event_paths)} edges, "
                  f"reset path {min(reset_paths)} to {max(reset_paths)} edges")

        # A reset change must be cleared by the destination's reset one edge before its output at
        # the latest, so that the output mask is never all that stops it.
        if not masked_ages or not event_paths:
            check("masking", False, "no reset change reached a destination synchronizer")
        else:
            oldest = max(masked_ages)
            spare = min(event_paths) - oldest
            check("masking", spare >= 1, f"the oldest reset change was cleared {edges(oldest)} into the "
                                         f"synchronizer, {edges(spare)} before the output")

    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 0 if results and failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
