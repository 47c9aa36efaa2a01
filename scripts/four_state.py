import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_models
from gate_models import Failure, plain_name

TESTBENCH = gate_models.REPOSITORY / "tb" / "four_state" / "four_state_tb.sv"
CONTROLS = {"m_axi_arvalid", "m_axi_awvalid", "m_axi_wvalid", "m_axi_rready", "m_axi_bready",
            "s_ahb_hreadyout", "s_ahb_hresp", "irq", "scan_out"}
# payload that a valid or a read transfer qualifies
PAYLOAD = {"m_axi_arid", "m_axi_araddr", "m_axi_arlen", "m_axi_arsize", "m_axi_arburst", "m_axi_awid",
           "m_axi_awaddr", "m_axi_awlen", "m_axi_awsize", "m_axi_awburst", "m_axi_wdata", "m_axi_wstrb",
           "m_axi_wlast", "s_ahb_hrdata"}
INPUTS = {"clk", "rst_n", "hclk", "hresetn", "m_axi_arready", "m_axi_rid", "m_axi_rdata", "m_axi_rresp",
          "m_axi_rlast", "m_axi_rvalid", "m_axi_awready", "m_axi_wready", "m_axi_bid", "m_axi_bresp",
          "m_axi_bvalid", "s_ahb_hsel", "s_ahb_haddr", "s_ahb_htrans", "s_ahb_hwrite", "s_ahb_hsize",
          "s_ahb_hwdata", "s_ahb_hready", "test_mode", "scan_en", "scan_in"}
CLK_PERIOD_PS = 1000
# The specification's minimum is 16 clk cycles of rst_n and one hclk cycle of hresetn. The
# testbench holds both twice as long or longer.
RESET_CYCLES = 32
HRESET_CYCLES = 8
CYCLES = 1200
LOWEST_ICARUS = 13

results = []


def check(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)


def icarus_version():
    text = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout
    match = re.search(r"version (\d+)", text)
    if match is None or int(match[1]) < LOWEST_ICARUS:
        raise Failure(f"Icarus Verilog {LOWEST_ICARUS} or later is needed, found: {text.splitlines()[:1]}")
    return match[1]


def check_ports(text):
    ports = gate_models.top_ports(text, "strsort")
    outputs = {name for name, (direction, _) in ports.items() if direction == "output"}
    inputs = {name for name, (direction, _) in ports.items() if direction == "input"}
    unknown = (outputs - CONTROLS - PAYLOAD) | (inputs - INPUTS) | {name for name, (direction, _) in ports.items() if direction == "inout"}
    missing = (CONTROLS | PAYLOAD) - outputs | INPUTS - inputs
    if unknown or missing:
        raise Failure(f"the testbench does not fit the netlist's ports: unknown {sorted(unknown)}, missing {sorted(missing)}")
    if ports["scan_out"][1] != 16:
        raise Failure(f"scan_out is {ports['scan_out'][1]} bits wide, the testbench has 16")


def force_unknown(name, text, models, work):
    """An extra top module that holds every output of one instance at X."""
    found = [match for match in gate_models.instances(text) if plain_name(match[2]) == name]
    if len(found) != 1:
        raise Failure(f"{len(found)} instances named {name}")
    cell = found[0][1]
    outputs = [pin for pin, (direction, _) in models.get(cell, {}).items() if direction == "output"]
    if not outputs:
        raise Failure(f"{name} ({cell}) has no output to force")
    # an escaped name ends at white space
    path = f"four_state_tb.dut.\\{found[0][2].removeprefix(chr(92))} "
    lines = "".join(f"    force {path}.{pin} = 1'bx;\n" for pin in outputs)
    force = work / "force_unknown.v"
    force.write_text(f"module force_unknown;\n  initial begin\n{lines}  end\nendmodule\n")
    print(f"forced: {', '.join(outputs)} of {name} ({cell}) held at X", flush=True)
    return force


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--work", default="build/strsort/four_state")
    parser.add_argument("--cycles", type=int, default=CYCLES, help="clk cycles checked after both resets end")
    parser.add_argument("--reset-cycles", type=int, default=RESET_CYCLES)
    parser.add_argument("--hreset-cycles", type=int, default=HRESET_CYCLES)
    parser.add_argument("--force-x", metavar="INSTANCE", help="hold every output of an instance at X")
    arguments = parser.parse_args()
    started = time.monotonic()
    work = Path(arguments.work).resolve()

    try:
        gate_models.require("yosys", "iverilog", "vvp")
        version = icarus_version()
        for path in (arguments.netlist, TESTBENCH):
            if not Path(path).is_file():
                raise Failure(f"{path} is missing")
        if arguments.reset_cycles < 16 or arguments.hreset_cycles < 1 or arguments.cycles < 1:
            raise Failure("resets shorter than the specification's minimum or no cycles to check")
        work.mkdir(parents=True, exist_ok=True)
        netlist = Path(arguments.netlist).resolve()
        text = netlist.read_text()
        check_ports(text)

        # models and compile
        models, ports = gate_models.build(work / "models", text)
        tops = ["-s", "four_state_tb"]
        extra = []
        if arguments.force_x:
            extra = [force_unknown(arguments.force_x, text, ports, work)]
            tops += ["-s", "force_unknown"]
        del text
        simulation = work / "four_state.vvp"
        simulation.unlink(missing_ok=True)
        gate_models.run(["iverilog", "-g2012", "-o", str(simulation), *tops, str(TESTBENCH), *map(str, extra),
                         str(netlist), *map(str, models)], work / "iverilog.log")
        print(f"compiled with Icarus Verilog {version} in {time.monotonic() - started:.0f} s", flush=True)

        # simulate
        summary = work / "four_state.txt"
        summary.unlink(missing_ok=True)
        log = work / "simulation.log"
        gate_models.run(["vvp", "-n", str(simulation), f"+results={summary}", f"+cycles={arguments.cycles}",
                         f"+reset_cycles={arguments.reset_cycles}", f"+hreset_cycles={arguments.hreset_cycles}"],
                        log, timeout=1200)
        if not summary.is_file():
            raise Failure(f"the simulation wrote no {summary.name}, see {log}")
        lines = summary.read_text().splitlines()
        if not lines or lines[-1] != "done" or not lines[0].startswith("start "):
            raise Failure(f"{summary} is incomplete")
        start = int(lines[0].split()[1])
        payload = lines[1].split()
        if len(payload) != 3 or payload[0] != "payload":
            raise Failure(f"unparsed line in {summary}: {lines[1]}")
        rows = {}
        for line in lines[2:-1]:
            fields = line.split()
            if len(fields) != 4:
                raise Failure(f"unparsed line in {summary}: {line}")
            rows[fields[0]] = tuple(map(int, fields[1:]))
        warnings = sum(1 for line in log.read_text(errors="replace").splitlines() if line.startswith("warning:"))
    except Failure as failure:
        check("four-state simulation", False, str(failure))
        print(f"{results.count(True)} passed, {results.count(False)} failed")
        return 1

    # X and Z after reset
    print(f"checked from {start / 1000:.1f} ns, when both resets had ended, for {arguments.cycles} clk cycles")
    print(f"at the end {payload[1]} of {payload[2]} payload bits were X or Z, and {log.name} has {warnings} macro warnings")
    expected = sorted(CONTROLS - {"scan_out"}) + [f"scan_out[{bit}]" for bit in range(16)]
    for name in expected:
        if name not in rows:
            check(name, False, "not in the simulation results")
            continue
        first, unknown, samples = rows[name]
        if samples != arguments.cycles:
            check(name, False, f"{samples} samples instead of {arguments.cycles}")
        elif unknown:
            check(name, False, f"X or Z in {unknown} of {samples} samples, first at {first / 1000:.2f} ns")
        else:
            check(name, True, f"0 or 1 in all {samples} samples")

    print(f"four-state simulation took {time.monotonic() - started:.0f} s")
    print(f"{results.count(True)} passed, {results.count(False)} failed")
    return 0 if all(results) else 1


sys.exit(main())
