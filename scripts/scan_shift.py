import argparse
import os
import random
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_models
from gate_models import Failure, plain_name

TESTBENCH = gate_models.REPOSITORY / "tb" / "scan" / "scan_shift.cpp"
CLOCKS = ("clk", "hclk")
MARGIN = 64
SHORTEST_MATCH = 32
CHAIN_LINE = re.compile(r"^\s*(\d+)\s+(\S+)\s+(\d+)\s+(\S+)\s+(\S+)\s*$")
FLIP = str.maketrans("01", "10")

results = []


def check(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)


def read_chains(path):
    chains = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = CHAIN_LINE.match(line)
        if match is None:
            raise Failure(f"{path}:{number}: unparsed line: {line}")
        chains.append({"index": int(match[1]), "clock": match[2], "length": int(match[3]),
                       "first": plain_name(match[4]), "last": plain_name(match[5])})
    if not chains:
        raise Failure(f"no chains in {path}")
    if [chain["index"] for chain in chains] != list(range(len(chains))):
        raise Failure(f"{path}: chain indices are not 0 to {len(chains) - 1} in order")
    return chains


def expected_clocks(settings):
    variables = gate_models.make_variables(settings)
    if "SCAN_CHAINS" not in variables or "SCAN_CHAIN_CLOCKS" not in variables:
        raise Failure(f"SCAN_CHAINS or SCAN_CHAIN_CLOCKS missing in {settings}")
    words = variables["SCAN_CHAIN_CLOCKS"].split()
    clocks = [port for port, count in zip(words[0::2], words[1::2]) for _ in range(int(count))]
    if len(clocks) != int(variables["SCAN_CHAINS"]):
        raise Failure(f"SCAN_CHAIN_CLOCKS in {settings} does not add up to SCAN_CHAINS")
    return clocks


def scan_flops(text):
    flops = {}
    for match in gate_models.instances(text):
        if match[1].startswith("SDF"):
            flops[plain_name(match[2])] = match
    return flops


def escaped(net):
    return net + " " if net.startswith("\\") else net


def reconnect(text, flops, edits):
    """Copy of the netlist with the SI pins of some flops moved to other nets (None leaves the pin open)."""
    pieces, position = [], 0
    for name, net in sorted(edits.items(), key=lambda edit: flops[edit[0]].start(3)):
        match = flops[name]
        pins = match[3]
        pins, count = re.subn(r"\.SI\s*\(.*?\)(?=\s*,|\s*$)", f".SI({escaped(net) if net else ''})", pins, count=1, flags=re.S)
        if count != 1:
            raise Failure(f"{name} has no SI connection")
        pieces += [text[position:match.start(3)], pins]
        position = match.end(3)
    return "".join(pieces) + text[position:]


def bad_input(arguments, chains, flops):
    """SI edits for the options that break one chain on purpose."""
    def first_flop(index):
        if not 0 <= index < len(chains):
            raise Failure(f"no chain {index}")
        return chains[index]["first"]

    def pins(name):
        return gate_models.connections(flops[name][3])

    edits = {}
    if arguments.cut_si is not None:
        edits[first_flop(arguments.cut_si)] = None
    if arguments.swap_si is not None:
        one, other = (first_flop(int(index)) for index in arguments.swap_si.split(","))
        edits[one], edits[other] = pins(other)["SI"], pins(one)["SI"]
    if arguments.skip_flop is not None:
        first = first_flop(arguments.skip_flop)
        output = pins(first)["QN"]
        following = [name for name in flops if pins(name).get("SI") == output]
        if len(following) != 1:
            raise Failure(f"chain {arguments.skip_flop}: {len(following)} flops take their SI directly from {first}")
        edits[following[0]] = pins(first)["SI"]
    return edits


def follows(samples, pattern, shift, invert):
    """True where the samples repeat the pattern shift cycles later, over at least SHORTEST_MATCH cycles."""
    count = min(len(samples) - shift, len(pattern))
    if count < SHORTEST_MATCH:
        return False
    expected = pattern[:count].translate(FLIP) if invert else pattern[:count]
    return samples[shift:shift + count] == expected


def diagnose(samples, length, patterns):
    tail = samples[length:]
    if tail and tail.count(tail[0]) == len(tail):
        return f"output stuck at {tail[0]}"
    for source, pattern in sorted(patterns.items()):
        for shift in range(1, len(samples) - SHORTEST_MATCH + 1):
            for invert in (False, True):
                if follows(samples, pattern, shift, invert):
                    return (f"output follows scan_in[{source}] {'inverted' if invert else 'true'} "
                            f"after {shift} cycles")
    return "output follows no scan input"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("--work", default="build/strsort/scan_shift")
    parser.add_argument("--settings", default=str(gate_models.SETTINGS))
    parser.add_argument("--margin", type=int, default=MARGIN)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=int(os.environ.get("THREADS", "4")))
    parser.add_argument("--cut-si", type=int, metavar="CHAIN", help="leave the SI of the chain's first flop open")
    parser.add_argument("--swap-si", metavar="CHAIN,CHAIN", help="swap the SI nets of two chains' first flops")
    parser.add_argument("--skip-flop", type=int, metavar="CHAIN", help="take the chain's first flop out of the chain")
    parser.add_argument("--invert-out", type=int, metavar="CHAIN", help="make the chain's output gate a NAND")
    arguments = parser.parse_args()
    started = time.monotonic()
    work = Path(arguments.work).resolve()

    try:
        gate_models.require("yosys", "verilator", "make", "c++")
        for path in (arguments.netlist, arguments.chains, TESTBENCH):
            if not Path(path).is_file():
                raise Failure(f"{path} is missing")
        work.mkdir(parents=True, exist_ok=True)

        # chain report against the settings and the netlist
        chains = read_chains(arguments.chains)
        clocks = expected_clocks(arguments.settings)
        check("chain report", [chain["clock"] for chain in chains] == clocks,
              f"{len(chains)} chains, clocks {' '.join(chain['clock'] for chain in chains)}")
        text = Path(arguments.netlist).read_text()
        ports = gate_models.top_ports(text, "strsort")
        for port in ("scan_in", "scan_out"):
            if ports.get(port, (None, 0))[1] != len(chains):
                raise Failure(f"{port} is {ports.get(port, (None, 0))[1]} bits wide, the report has {len(chains)} chains")
        flops = scan_flops(text)
        for chain in chains:
            if chain["clock"] not in CLOCKS:
                raise Failure(f"chain {chain['index']}: the testbench drives no clock {chain['clock']}")
            for end in ("first", "last"):
                if chain[end] not in flops:
                    raise Failure(f"chain {chain['index']}: {end} flop {chain[end]} is not a scan flop of the netlist")
        print(f"netlist: {len(flops)} scan flops, {sum(chain['length'] for chain in chains)} in the report", flush=True)

        # bad inputs on request
        netlist = Path(arguments.netlist).resolve()
        edits = bad_input(arguments, chains, flops)
        if edits or arguments.invert_out is not None:
            text = reconnect(text, flops, edits)
            for name, net in edits.items():
                print(f"edited: SI of {name} {'left open' if net is None else 'moved to ' + net}", flush=True)
            if arguments.invert_out is not None:
                gate = f"scan_out_gate_{arguments.invert_out}"
                text, count = re.subn(rf"^(\s*)AND2x\d+(_ASAP7_75t_\w+\s+{gate}\s*\()", r"\1NAND2x1\2", text, flags=re.M)
                if count != 1:
                    raise Failure(f"no AND2 cell named {gate}")
                print(f"edited: {gate} is a NAND2x1", flush=True)
            netlist = work / "netlist_edited.v"
            netlist.write_text(text)
        del text, flops

        # models and build
        models, _ = gate_models.build(work / "models", netlist.read_text())
        objects = work / "obj"
        gate_models.run(["verilator", "--cc", "--exe", "-j", str(arguments.jobs), "-Wno-fatal", "-Wno-lint",
                         "-Wno-style", "--x-assign", "unique", "--x-initial", "unique", "--top-module", "strsort",
                         "-Mdir", str(objects), "-o", "scan_shift", str(netlist), *map(str, models), str(TESTBENCH)],
                        work / "verilator.log")
        # The model runs a few thousand evaluations, so compiling it without optimization saves
        # more time than it costs.
        gate_models.run(["make", "-C", str(objects), "-f", "Vstrsort.mk", "-j", str(arguments.jobs),
                         "OPT_FAST=-O0", "OPT_SLOW=-O0", "OPT_GLOBAL=-O0"], work / "make.log")
        print(f"built in {time.monotonic() - started:.0f} s", flush=True)

        # shift
        generator = random.Random(arguments.seed)
        patterns = {chain["index"]: "".join(generator.choice("01") for _ in range(chain["length"] + arguments.margin))
                    for chain in chains}
        stimulus, response = work / "stimulus.txt", work / "response.txt"
        stimulus.write_text("".join(f"{chain['index']} {chain['clock']} {patterns[chain['index']]}\n" for chain in chains))
        response.unlink(missing_ok=True)
        gate_models.run([str(objects / "scan_shift"), f"+verilator+seed+{arguments.seed}", "+verilator+rand+reset+2",
                         str(stimulus), str(response)], work / "simulation.log", timeout=600)
        samples = {}
        for line in response.read_text().splitlines():
            index, bits = line.split()
            samples[int(index)] = bits
    except Failure as failure:
        check("scan shift", False, str(failure))
        print(f"{results.count(True)} passed, {results.count(False)} failed")
        return 1

    # compare
    for chain in chains:
        index, length = chain["index"], chain["length"]
        invert = length % 2 == 1
        name = f"chain {index} ({chain['clock']})"
        seen = samples.get(index, "")
        if len(seen) != len(patterns[index]) + 1:
            check(name, False, f"{len(seen)} samples instead of {len(patterns[index]) + 1}")
            continue
        if follows(seen, patterns[index], length, invert):
            check(name, True, f"scan_in[{index}] returns {'inverted' if invert else 'true'} after {length} cycles")
        else:
            check(name, False, f"expected scan_in[{index}] {'inverted' if invert else 'true'} after {length} cycles, "
                  + diagnose(seen, length, patterns))

    print(f"scan shift took {time.monotonic() - started:.0f} s")
    print(f"{results.count(True)} passed, {results.count(False)} failed")
    return 0 if all(results) else 1


sys.exit(main())
