import fnmatch
import re
import sys

import odb

OUTLINE_RATIO = 1.4
START_UTILIZATION = 52
MOST_UTILIZATION = 0.65
MACRO_HALO_UM = 2.0
SIGNAL_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")
GRID_LAYERS = ("M8", "M9")
NORTH = ("m_axi_*", "clk", "rst_n")
WEST = ("s_ahb_*", "hclk", "hresetn", "irq", "test_mode", "scan_en", "scan_in*", "scan_out*")
ASYNCHRONOUS_INPUTS = {"clk": ("rst_n", "hresetn"), "hclk": ("rst_n",)}
SCAN_PORTS = 16

results = []


def check(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


def settings(path):
    found = {}
    with open(path) as text:
        for line in text:
            match = re.match(r"\s*export\s+(\w+)\s*=\s*(.*?)\s*$", line)
            if match:
                found[match[1]] = match[2]
    return found


def overlaps(a, b):
    return a.xMin() < b.xMax() and a.xMax() > b.xMin() and a.yMin() < b.yMax() and a.yMax() > b.yMin()


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def is_repeater(inst):
    return inst.getMaster().getName().startswith(("BUF", "INV", "HB"))


def output_net(inst):
    return next((iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal()), None)


def clock_port(net, seen):
    """The port that clocks a net, followed back through clock gates and buffers."""
    if net.getName() in seen:
        return seen[net.getName()]
    port = next((term.getName() for term in net.getBTerms()), None)
    source = driver(net)
    if port is None and source is not None:
        inst = source.getInst()
        upstream = inst.findITerm("CLK") or inst.findITerm("A")
        if upstream is not None and upstream.getNet() is not None:
            port = clock_port(upstream.getNet(), seen)
    seen[net.getName()] = port
    return port


def clock_of(inst, seen):
    pin = inst.findITerm("CLK") or inst.findITerm("clk")
    return clock_port(pin.getNet(), seen) if pin is not None and pin.getNet() is not None else None


def repeated(net):
    """The net and every net that buffers and inverters copy it to."""
    found, waiting = [], [net]
    while waiting:
        net = waiting.pop()
        if net is None or net in found:
            continue
        found.append(net)
        waiting += [output_net(load.getInst()) for load in loads(net) if is_repeater(load.getInst())]
    return found


def fan_in(net, depth):
    """Flops and input ports within a few gates before a net."""
    found = set()
    for term in net.getBTerms():
        found.add(("port", term.getName()))
    source = driver(net)
    if source is None:
        return found
    inst = source.getInst()
    if inst.getMaster().isSequential():
        found.add(("flop", inst.getName()))
    elif depth > 0:
        for iterm in inst.getITerms():
            if iterm.isInputSignal() and iterm.getNet() is not None:
                found |= fan_in(iterm.getNet(), depth - 1)
    return found


def main():
    database_path, config_path = sys.argv[1:3]
    config = settings(config_path)
    database = odb.dbDatabase.create()
    odb.read_db(database, database_path)
    block = database.getChip().getBlock()
    micron = block.getDbUnitsPerMicron()
    die, core = block.getDieArea(), block.getCoreArea()
    instances = block.getInsts()
    macros = [inst for inst in instances if inst.getMaster().isBlock()]
    cells = [inst for inst in instances if not inst.getMaster().isBlock()]

    # outline and utilization
    ratio = die.dx() / die.dy()
    check("outline", abs(ratio / OUTLINE_RATIO - 1) < 0.02, f"die {die.dx() / micron:.1f} x {die.dy() / micron:.1f} um, ratio {ratio:.3f}")
    margins = [(core.xMin() - die.xMin()) / micron, (core.yMin() - die.yMin()) / micron,
               (die.xMax() - core.xMax()) / micron, (die.yMax() - core.yMax()) / micron]
    check("core margin", all(1.9 <= margin <= 2.2 for margin in margins),
          "west, south, east, north " + ", ".join(f"{margin:.3f}" for margin in margins) + " um")
    macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in macros)
    cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells
                    if not inst.getMaster().getName().startswith("TAPCELL"))
    start = (macro_area + cell_area) / (core.dx() * core.dy())
    check("utilization", abs(start * 100 - START_UTILIZATION) <= 4,
          f"{start:.1%} of the core in cells and macros, {START_UTILIZATION}% planned at the start (within 4 points)")
    placed_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in instances)
    utilization = placed_area / (core.dx() * core.dy())
    check("placed utilization", utilization <= MOST_UTILIZATION, f"{utilization:.1%} of the core (at most {MOST_UTILIZATION:.0%})")
    unplaced = [inst.getName() for inst in instances if not inst.isPlaced()]
    check("placed", not unplaced, f"{len(unplaced)} unplaced instances {unplaced[:3]}")

    # macros
    banks = {level: inst for inst in macros for level in inst.getName().split(".") if re.fullmatch(r"bank_[ab][0-3]", level)}
    check("banks", len(banks) == 8 and len(macros) == 9, f"{len(banks)} banks, {len(macros)} macros")
    centre = (core.xMin() + core.xMax()) / 2
    for name, inst in sorted(banks.items()):
        box = inst.getBBox()
        west = name.startswith("bank_a")
        wanted = "MY" if west else "R0"
        side = box.xMax() <= centre if west else box.xMin() >= centre
        check(f"macro {name}", inst.getOrient() == wanted and side and box.yMin() == core.yMin() and inst.getPlacementStatus() in ("FIRM", "LOCKED"),
              f"{inst.getOrient()} at ({box.xMin() / micron:.2f}, {box.yMin() / micron:.2f}) um, {inst.getPlacementStatus()}")
    order = [banks[name].getBBox().xMin() for name in sorted(banks)]
    check("bank order", order == sorted(order), "a0 to a3, then b0 to b3, from west to east")
    stack = next((inst for inst in macros if "stack" in inst.getName().split(".")), None)
    if stack is not None and len(banks) == 8:
        box = stack.getBBox()
        check("macro stack", box.xMin() >= banks["bank_a3"].getBBox().xMax() and box.xMax() <= banks["bank_b0"].getBBox().xMin()
              and box.yMin() == core.yMin(), f"{stack.getOrient()} at ({box.xMin() / micron:.2f}, {box.yMin() / micron:.2f}) um")
    else:
        check("macro stack", False, "no instance stack")
    for inst in macros:
        box = inst.getBBox()
        inside = box.xMin() >= core.xMin() and box.xMax() <= core.xMax() and box.yMin() >= core.yMin() and box.yMax() <= core.yMax()
        others = [other.getName() for other in macros if other is not inst and overlaps(box, other.getBBox())]
        if not inside or others:
            check(f"macro {inst.getName()} inside", False, f"inside the core {inside}, overlaps {others}")

    # keep-outs
    blockages = [blockage.getBBox() for blockage in block.getBlockages() if not blockage.isSoft()]
    names = sorted(banks)
    for west, east in zip(names, names[1:]):
        if west[:6] != east[:6]:
            continue
        gap = odb.Rect(banks[west].getBBox().xMax(), core.yMin(), banks[east].getBBox().xMin(), banks[west].getBBox().yMax())
        covered = any(blockage.xMin() <= gap.xMin() and blockage.xMax() >= gap.xMax() and blockage.yMax() >= gap.yMax() for blockage in blockages)
        check(f"channel {west}-{east}", covered and gap.dx() > 0, f"{gap.dx() / micron:.2f} um wide, blocked {covered}")
    halo = int(MACRO_HALO_UM * micron)
    keep_outs = [odb.Rect(box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo) for box in (inst.getBBox() for inst in macros)]
    intruders = [inst.getName() for inst in cells if any(overlaps(inst.getBBox(), area) for area in keep_outs + blockages)]
    check("keep-outs", not intruders, f"{len(intruders)} cells in a macro halo or a channel {intruders[:3]}")

    # pins
    row_top = max(inst.getBBox().yMax() for inst in macros)
    misplaced = []
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        name = term.getName()
        pins = term.getBPins()
        if not pins or pins[0].getPlacementStatus() in ("NONE", "UNPLACED"):
            misplaced.append(f"{name} unplaced")
            continue
        box = pins[0].getBBox()
        layers = {shape.getTechLayer().getName() for shape in pins[0].getBoxes()}
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in NORTH):
            if box.yMax() != die.yMax():
                misplaced.append(f"{name} not north")
        elif any(fnmatch.fnmatchcase(name, pattern) for pattern in WEST):
            if box.xMin() != die.xMin() or box.yMin() < row_top:
                misplaced.append(f"{name} not west above the banks")
        else:
            misplaced.append(f"{name} has no edge")
        if not layers <= set(SIGNAL_LAYERS):
            misplaced.append(f"{name} on {sorted(layers)}")
    check("pin sides", not misplaced, f"{len(misplaced)} pins off their edge or layers {misplaced[:4]}")
    clock = block.findBTerm("clk")
    if clock is not None and clock.getBPins():
        offset = abs(clock.getBPins()[0].getBBox().xCenter() - (die.xMin() + die.xMax()) / 2)
        check("clock pin", offset < 0.05 * die.dx(), f"clk {offset / micron:.1f} um from the north centre")

    # routing layers
    check("routing setting", config.get("MIN_ROUTING_LAYER") == "M2" and config.get("MAX_ROUTING_LAYER") == SIGNAL_LAYERS[-1],
          f"{config.get('MIN_ROUTING_LAYER')} to {config.get('MAX_ROUTING_LAYER')}")
    floating = [inst.getName() for inst in instances for iterm in inst.getITerms()
                if iterm.getSigType() in ("POWER", "GROUND") and (iterm.getNet() is None or iterm.getNet().getSigType() != iterm.getSigType())]
    check("supplies", not floating, f"{len(floating)} supply pins off their net {floating[:3]}")
    for name in GRID_LAYERS:
        straps = {net.getName() for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")
                  for swire in net.getSWires() for wire in swire.getWires() if not wire.isVia() and wire.getTechLayer().getName() == name}
        check(f"grid {name}", straps == {"VDD", "VSS"}, f"straps of {sorted(straps)}")

    # scan chains
    chains = int(config.get("SCAN_CHAINS", "0"))
    check("chain setting", chains == SCAN_PORTS, f"SCAN_CHAINS {chains}, {SCAN_PORTS} scan ports")
    seen, members, lengths, by_domain = {}, set(), [], {}
    test_mode = repeated(block.findBTerm("test_mode").getNet())
    for index in range(SCAN_PORTS):
        start = block.findBTerm(f"scan_in[{index}]")
        net, flops, ending = start.getNet() if start else None, [], None
        while net is not None and len(flops) <= len(cells):
            hops = [load.getInst() for each in repeated(net) for load in loads(each) if load.getMTerm().getName() == "SI"]
            ends = [load.getInst() for each in repeated(net) for load in loads(each) if load.getInst().getMaster().getName().startswith("AND2")
                    and any(iterm.getNet() in test_mode for iterm in load.getInst().getITerms())]
            if len(hops) == 1:
                flops.append(hops[0])
                net = hops[0].findITerm("QN").getNet()
            else:
                ending = ends[0] if len(ends) == 1 and not hops else None
                break
        gated = ending is not None
        reaches = gated and any(term.getName() == f"scan_out[{index}]" for each in repeated(output_net(ending)) for term in each.getBTerms())
        domains = {clock_of(flop, seen) for flop in flops}
        last = flops[-1] if flops else None
        foreign = set()
        if last is not None and len(domains) == 1:
            domain = next(iter(domains))
            for kind, name in fan_in(last.findITerm("D").getNet(), 4):
                if kind == "port" and name in ASYNCHRONOUS_INPUTS.get(domain, ()):
                    foreign.add(name)
                if kind == "flop" and clock_of(block.findInst(name), seen) != domain:
                    foreign.add(name)
        check(f"chain {index}", flops and len(domains) == 1 and gated and reaches and not foreign,
              f"{len(flops)} flops on {sorted(map(str, domains))}, output gated by test_mode {gated} and reaching scan_out {reaches}"
              + (f", ends on a synchronizer fed by {sorted(foreign)[:2]}" if foreign else ""))
        members |= {flop.getName() for flop in flops}
        lengths.append(len(flops))
        if len(domains) == 1:
            by_domain.setdefault(str(next(iter(domains))), []).append(len(flops))
    scan_flops = {inst.getName() for inst in cells if inst.getMaster().getName().startswith("SDF")}
    plain = [inst.getName() for inst in cells if inst.getMaster().isSequential() and inst.getMaster().getName().startswith("DFF")]
    check("every flop on a chain", members == scan_flops and not plain,
          f"{len(members)} of {len(scan_flops)} scan flops on chains, {len(plain)} flops without scan")
    mean = sum(lengths) / len(lengths) if lengths else 0
    check("chain lengths", lengths and max(lengths) <= 1.25 * mean, f"{min(lengths, default=0)} to {max(lengths, default=0)} flops, mean {mean:.0f}")
    for domain, sizes in sorted(by_domain.items()):
        check(f"chains on {domain}", max(sizes) - min(sizes) <= max(1, 0.02 * max(sizes)), f"{len(sizes)} chains of {min(sizes)} to {max(sizes)} flops")

    print(f"{results.count(True)} passed, {results.count(False)} failed")
    return 0 if all(results) else 1


sys.exit(main())
