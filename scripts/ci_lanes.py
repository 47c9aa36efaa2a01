import argparse
import os
import queue
import shutil
import signal
import subprocess
import sys
import threading
import time
from pathlib import Path


class Step:
    def __init__(self, number, lane, name, command, logs):
        self.number = number
        self.lane = lane
        self.name = name
        self.command = command
        self.log = logs / f"{number:02d}-{name}.log"
        self.needs = None
        self.passed = False
        self.outcome = "not run"
        self.seconds = 0
        self.done = threading.Event()


running = set()
running_lock = threading.Lock()
stopping = threading.Event()


def stop(process):
    # The step's tools run in a session of their own, so the whole group is stopped, not only the shell.
    for sent, grace in ((signal.SIGTERM, 30), (signal.SIGKILL, None)):
        try:
            os.killpg(process.pid, sent)
        except ProcessLookupError:
            return
        try:
            process.wait(timeout=grace)
            return
        except subprocess.TimeoutExpired:
            continue


def run_step(step, limit):
    start = time.monotonic()
    try:
        with open(step.log, "w") as log:
            process = subprocess.Popen(["sh", "-c", step.command], stdin=subprocess.DEVNULL, stdout=log,
                                       stderr=subprocess.STDOUT, start_new_session=True)
            with running_lock:
                running.add(process)
            if stopping.is_set():
                stop(process)
            try:
                status = process.wait(timeout=limit)
            except subprocess.TimeoutExpired:
                stop(process)
                step.outcome = f"timed out after {limit} s"
            else:
                step.passed = status == 0
                step.outcome = f"exit status {status}" if status >= 0 else f"ended by signal {-status}"
            finally:
                with running_lock:
                    running.discard(process)
    except OSError as error:
        step.outcome = f"could not run: {error}"
    step.seconds = round(time.monotonic() - start)


def run_lane(lane, steps, limit, finished):
    start = time.monotonic()
    try:
        for step in steps:
            if stopping.is_set():
                break
            try:
                if step.needs:
                    step.needs.done.wait()
                if step.needs and not step.needs.passed:
                    step.outcome = f"not run, as {step.needs.name} failed"
                    step.log.write_text(f"{step.outcome}\n")
                else:
                    run_step(step, limit)
            finally:
                step.done.set()
    finally:
        finished.put((lane, round(time.monotonic() - start)))


def show(step):
    print(f"ci: {step.command}", flush=True)
    try:
        with open(step.log, errors="replace") as log:
            shutil.copyfileobj(log, sys.stdout)
    except OSError as error:
        step.passed = False
        step.outcome += f", log unreadable: {error}"
    result = "passed" if step.passed else "failed"
    detail = f"{step.seconds} s" if step.passed else f"{step.seconds} s, {step.outcome}"
    print(f"ci: {result}: {step.command} ({detail})", flush=True)


def interrupted(number, frame):
    raise KeyboardInterrupt


def main():
    parser = argparse.ArgumentParser(description="CI's steps in lanes, each lane's steps one after another")
    parser.add_argument("--logs", type=Path, required=True)
    parser.add_argument("--limit", type=int, required=True, help="seconds that a step may take")
    parser.add_argument("--step", nargs=3, action="append", required=True, metavar=("LANE", "NAME", "COMMAND"))
    parser.add_argument("--after", nargs=2, action="append", default=[], metavar=("NAME", "EARLIER"),
                        help="step NAME starts once step EARLIER has passed, and fails unrun if it failed")
    arguments = parser.parse_args()

    shutil.rmtree(arguments.logs, ignore_errors=True)
    arguments.logs.mkdir(parents=True)
    steps = [Step(number, lane, name, command, arguments.logs)
             for number, (lane, name, command) in enumerate(arguments.step, start=1)]
    by_name = {step.name: step for step in steps}
    if len(by_name) < len(steps):
        parser.error("two steps have one name")
    for name, earlier in arguments.after:
        if name not in by_name or earlier not in by_name or by_name[earlier].number >= by_name[name].number:
            parser.error(f"--after {name} {earlier}: both must be steps, {earlier} the earlier one")
        by_name[name].needs = by_name[earlier]

    lanes = {}
    for step in steps:
        lanes.setdefault(step.lane, []).append(step)

    # start the lanes
    signal.signal(signal.SIGTERM, interrupted)
    start = time.monotonic()
    finished = queue.Queue()
    for lane, members in lanes.items():
        threading.Thread(target=run_lane, args=(lane, members, arguments.limit, finished), daemon=True).start()

    # A step's log is printed once its lane has ended and every earlier step has been printed, so the
    # CI log keeps the step order whichever lane ends first.
    lane_seconds = {}
    printed = 0
    try:
        while len(lane_seconds) < len(lanes):
            lane, seconds = finished.get()
            lane_seconds[lane] = seconds
            while printed < len(steps) and steps[printed].lane in lane_seconds:
                show(steps[printed])
                printed += 1
    except KeyboardInterrupt:
        stopping.set()
        with running_lock:
            processes = list(running)
        for process in processes:
            stop(process)
        print("ci: stopped", flush=True)
        return 1

    # summary
    for lane, members in lanes.items():
        numbers = ", ".join(str(step.number) for step in members)
        print(f"ci: lane {lane} (steps {numbers}) {lane_seconds[lane]} s")
    print(f"ci: {round(time.monotonic() - start)} s in all")
    failed = sum(not step.passed for step in steps)
    print(f"ci: {len(steps) - failed} passed, {failed} failed", flush=True)
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
