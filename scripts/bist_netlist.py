import argparse
import hashlib
import os
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_models
from gate_models import Failure, plain_name

TESTBENCH = gate_models.REPOSITORY / "tb" / "bist" / "bist_tb.sv"
AHB_MASTER = gate_models.REPOSITORY / "tb" / "ahb_master.sv"
# BIST_STATUS bits 16:8, in this order
MACROS = ("bank_a0", "bank_a1", "bank_a2", "bank_a3", "bank_b0", "bank_b1", "bank_b2", "bank_b3", "stack")
CELLS = {macro: "fakeram_32x46" if macro == "stack" else "fakeram_256x128" for macro in MACROS}
WIDTHS = {"fakeram_256x128": 128, "fakeram_32x46": 46}
BUSY, DONE, FAIL, FIRST_MACRO = 0, 1, 2, 8
KNOWN_BITS = (1 << BUSY) | (1 << DONE) | (1 << FAIL) | (((1 << len(MACROS)) - 1) << FIRST_MACRO)
MARCH_CYCLES = 2880
IDLE_POINTS = {"reset": "the resets", "run0": "the run", "run1": "the INVERT run"}
KIT_WRITE = "mem[addr_in] <= (wd_in) | (mem[addr_in]);"
KIT_READ = "rd_out <= mem[addr_in];"
STUCK_LINE = re.compile(r"^stuck-at 0 on rd_out\[(\d+)\] of (\S+)$", re.M)

# One instance takes the fault at run time, so that the pass run, the INVERT run and the
# planted fault share one build. Without the plusargs the mask is all ones.
STUCK_HOOK = """   reg [BITS-1:0] stuck_mask;
   string stuck_name;
   string own_name;
   integer stuck_bit;
   initial begin
      stuck_mask = {BITS{1'b1}};
      own_name = $sformatf("%m");
      if ($value$plusargs("stuck_macro=%s", stuck_name) && $value$plusargs("stuck_bit=%d", stuck_bit)
          && own_name.len() > stuck_name.len()
          && own_name.substr(own_name.len() - stuck_name.len() - 1, own_name.len() - 1) == {".", stuck_name}) begin
         stuck_mask[stuck_bit] = 1'b0;
         $display("stuck-at 0 on rd_out[%0d] of %m", stuck_bit);
      end
   end

"""

results = []


def check(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)


def find_macros(text):
    """Instance name of each macro, named by the wrapper above its u_macro."""
    found = {}
    for match in gate_models.instances(text):
        if not match[1].startswith("fakeram"):
            continue
        name = plain_name(match[2])
        wrapper = re.search(r"(bank_[ab][0-3]|stack)\.u_macro$", name)
        if wrapper is None:
            raise Failure(f"{match[1]} instance {name} is none of the nine macros")
        macro = wrapper[1]
        if macro in found:
            raise Failure(f"two instances for {macro}: {found[macro][0]} and {name}")
        if match[1] != CELLS[macro]:
            raise Failure(f"{name} is a {match[1]}")
        found[macro] = (name, match[1])
    missing = [macro for macro in MACROS if macro not in found]
    if missing:
        raise Failure(f"no instance for {', '.join(missing)} in the netlist")
    return found


def memory_models(files):
    """The kit's models with the write fixed and the stuck-at hook added."""
    for path in files:
        if not path.name.startswith("fakeram"):
            continue
        text = path.read_text()
        # The kit's model ORs a write into the old word, which March C- reads back as a fault.
        for old, new in ((KIT_WRITE, "mem[addr_in] <= wd_in;"), (KIT_READ, "rd_out <= mem[addr_in] & stuck_mask;")):
            if text.count(old) != 1:
                raise Failure(f"{path.name} has no single '{old}' to replace")
            text = text.replace(old, new)
        text, count = re.subn(r"^(\s*always\s+@\s*\(\s*posedge\s+clk\s*\))", STUCK_HOOK.rstrip(" ") + r"\1", text,
                              count=1, flags=re.M)
        if count != 1:
            raise Failure(f"{path.name} has no clocked process")
        path.write_text(text)


def build(command, folder, log):
    """Runs the Verilator build unless its command and input files are those of the last one."""
    digest = hashlib.sha256(" ".join(command).encode())
    for word in command:
        if Path(word).is_file():
            digest.update(Path(word).read_bytes())
    stamp = folder / "inputs.sha256"
    if stamp.is_file() and stamp.read_text() == digest.hexdigest():
        return False
    stamp.unlink(missing_ok=True)
    gate_models.run(command, log, timeout=3600)
    stamp.write_text(digest.hexdigest())
    return True


def read_results(path):
    if not path.is_file():
        raise Failure(f"the simulation wrote no {path.name}")
    lines = path.read_text().splitlines()
    timeout = [line for line in lines if line.startswith("timeout ")]
    if timeout:
        raise Failure(f"time-out of the testbench after {timeout[0].split()[1]} clk cycles, see {path}")
    if not lines or lines[-1] != "done":
        raise Failure(f"{path} is incomplete")
    idle, runs, ahb_errors = {}, {}, None
    for line in lines[:-1]:
        fields = line.split()
        try:
            if fields[0] == "idle" and len(fields) == 4:
                idle[fields[1]] = (int(fields[2]), int(fields[3], 16))
            elif fields[0] == "run" and len(fields) == 5:
                runs[int(fields[1])] = (int(fields[2], 16), int(fields[3]), int(fields[4]))
            elif fields[0] == "ahb" and len(fields) == 2:
                ahb_errors = int(fields[1])
            else:
                raise ValueError
        except ValueError:
            raise Failure(f"unparsed line in {path}: {line}")
    if set(idle) != set(IDLE_POINTS) or set(runs) != {0, 1} or ahb_errors is None:
        raise Failure(f"{path} lacks an idle, run or ahb line")
    return idle, runs, ahb_errors


def check_run(invert, run, idle):
    """The status once BUSY has fallen, after the run's first read with DONE set."""
    name = "INVERT run" if invert else "run"
    status, cycles, refused = run
    settled = idle[1]
    if refused:
        raise Failure(f"BIST START of the {name} was refused")
    if status & ~KNOWN_BITS or not status >> DONE & 1:
        raise Failure(f"BIST_STATUS {status:08x} at the end of the {name} after {cycles} clk cycles")
    if cycles < MARCH_CYCLES:
        raise Failure(f"DONE of the {name} after {cycles} clk cycles, fewer than March C- needs ({MARCH_CYCLES})")
    # BUSY may still read 1 with DONE, until the completion has reached hclk.
    if settled != status & ~(1 << BUSY):
        raise Failure(f"BIST_STATUS {status:08x} at DONE of the {name}, then {settled:08x} once BUSY fell")
    if bool(settled >> FAIL & 1) != bool(settled >> FIRST_MACRO):
        raise Failure(f"BIST_STATUS {settled:08x}: FAIL does not match the macro bits")
    return settled


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--work", default="build/strsort/bist")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=int(os.environ.get("THREADS", "4")))
    parser.add_argument("--fault", choices=MACROS, help="hold one read data bit of this macro at 0")
    parser.add_argument("--fault-bit", type=int, default=0, help="the bit that --fault holds at 0")
    arguments = parser.parse_args()
    started = time.monotonic()
    work = Path(arguments.work).resolve()

    try:
        gate_models.require("yosys", "verilator", "make", "c++")
        for path in (arguments.netlist, TESTBENCH, AHB_MASTER):
            if not Path(path).is_file():
                raise Failure(f"{path} is missing")
        work.mkdir(parents=True, exist_ok=True)
        netlist = Path(arguments.netlist).resolve()
        text = netlist.read_text()
        macros = find_macros(text)
        print(f"netlist: {len(macros)} macros, {macros[MACROS[0]][0]} to {macros[MACROS[-1]][0]}", flush=True)

        # fault on request
        plusargs = []
        if arguments.fault:
            if not 0 <= arguments.fault_bit < WIDTHS[macros[arguments.fault][1]]:
                raise Failure(f"{arguments.fault} has no read data bit {arguments.fault_bit}")
            plusargs = [f"+stuck_macro={macros[arguments.fault][0]}", f"+stuck_bit={arguments.fault_bit}"]

        # models and build
        models, _ = gate_models.build(work / "models", text)
        del text
        memory_models(models)
        objects = work / "obj"
        objects.mkdir(exist_ok=True)
        # The run takes about 6,000 clk cycles, so compiling the model without optimization saves
        # more time than it costs.
        built = build(["verilator", "--binary", "--timing", "-j", str(arguments.jobs), "-Wno-fatal", "-Wno-lint",
                       "-Wno-style", "--x-assign", "unique", "--x-initial", "unique", "--top-module", "bist_tb",
                       "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0", "-Mdir", str(objects), "-o", "bist",
                       str(AHB_MASTER), str(TESTBENCH), str(netlist), *map(str, models)],
                      objects, work / "verilator.log")
        print(f"{'built' if built else 'build unchanged, checked'} in {time.monotonic() - started:.0f} s", flush=True)

        # simulate
        summary = work / ("bist_fault.txt" if arguments.fault else "bist.txt")
        summary.unlink(missing_ok=True)
        log = work / ("simulation_fault.log" if arguments.fault else "simulation.log")
        simulated = time.monotonic()
        gate_models.run([str(objects / "bist"), f"+verilator+seed+{arguments.seed}", "+verilator+rand+reset+2",
                         f"+results={summary}", *plusargs], log, timeout=1800)
        print(f"simulated in {time.monotonic() - simulated:.0f} s", flush=True)
        planted = STUCK_LINE.findall(log.read_text(errors="replace"))
        if arguments.fault:
            expected = [(str(arguments.fault_bit), f"bist_tb.dut.{macros[arguments.fault][0]}")]
            if planted != expected:
                raise Failure(f"the fault went to {planted or 'no instance'}, not to {expected[0][1]}")
            print(f"fault: rd_out[{arguments.fault_bit}] of {macros[arguments.fault][0]} held at 0", flush=True)
        elif planted:
            raise Failure(f"a fault was planted without --fault: {planted}")

        idle, runs, ahb_errors = read_results(summary)
        for what, (polls, status) in idle.items():
            if status >> BUSY & 1:
                raise Failure(f"BIST_STATUS.BUSY still set after {polls} reads following {IDLE_POINTS[what]}")
        if ahb_errors:
            raise Failure(f"{ahb_errors} AHB transfers answered otherwise than the interface document gives, see {log}")
        plain, inverted = (check_run(invert, runs[invert], idle[f"run{invert}"]) for invert in (0, 1))
    except Failure as failure:
        check("bist", False, str(failure))
        print(f"{results.count(True)} passed, {results.count(False)} failed")
        return 1

    # macros
    print(f"BIST_STATUS {plain:08x}, DONE after {runs[0][1]} clk cycles; with INVERT {inverted:08x}, "
          f"DONE after {runs[1][1]}")
    failed = []
    for index, macro in enumerate(MACROS):
        bit = FIRST_MACRO + index
        march = "fails March C-" if plain >> bit & 1 else "passes March C-"
        invert = "fails with INVERT" if inverted >> bit & 1 else "passes with INVERT as well"
        check(macro, not plain >> bit & 1 and bool(inverted >> bit & 1), f"{march}, {invert}")
        if plain >> bit & 1:
            failed.append(macro)
    every_inverted = inverted >> FIRST_MACRO == (1 << len(MACROS)) - 1

    print(f"BIST took {time.monotonic() - started:.0f} s")
    if arguments.fault:
        caught = failed == [arguments.fault] and every_inverted
        print(f"fault check {'passed' if caught else 'failed'}: planted in {arguments.fault}, "
              f"March C- failed {', '.join(failed) or 'none'}"
              + ("" if every_inverted else ", and not every macro failed with INVERT"))
    print(f"{results.count(True)} passed, {results.count(False)} failed")
    if arguments.fault:
        return 0 if caught else 1
    return 0 if all(results) else 1


sys.exit(main())
