import argparse
import sys

from openroad import Design, Tech

SYNCHRONIZER = "u_control_registers.u_core_ahb_reset.stage1"


def clock_port(net, seen=None):
    """The port that clocks a net, followed back through buffers and clock gates."""
    seen = seen or set()
    if net is None or net.getName() in seen:
        return None
    seen.add(net.getName())
    for term in net.getBTerms():
        return term.getName()
    for iterm in net.getITerms():
        if not iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        for name in ("CLK", "A"):
            source = inst.findITerm(name)
            if source is not None and source.getNet() is not None:
                return clock_port(source.getNet(), seen)
    return None


def clock_pin(inst):
    for name in ("CLK", "clk"):
        iterm = inst.findITerm(name)
        if iterm is not None:
            return iterm
    return None


def break_synchronizer(block):
    """Copy that breaks the assumption: the second stage samples the first stage's input."""
    first = next(inst for inst in block.getInsts() if inst.getName().startswith(SYNCHRONIZER))
    frontier = [iterm.getNet() for iterm in first.getITerms() if iterm.isOutputSignal() and iterm.getNet()]
    second = None
    while frontier and second is None:
        net = frontier.pop(0)
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if inst == first or not iterm.isInputSignal():
                continue
            if inst.getMaster().isSequential():
                if iterm.getMTerm().getName() == "D":
                    second = inst
                    break
                continue
            frontier.extend(output.getNet() for output in inst.getITerms() if output.isOutputSignal() and output.getNet())
    if second is None:
        raise SystemExit("reset path check: FAIL no second stage after the synchronizer's first")
    data = first.findITerm("D").getNet()
    pin = second.findITerm("D")
    pin.disconnect()
    pin.connect(data)
    print(f"reset path check: {second.getName()}/D moved onto {data.getName()}, the first stage's input")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--break-synchronizer", action="store_true")
    arguments = parser.parse_args()

    tech = Tech()
    design = Design(tech)
    design.readDb(arguments.database)
    block = design.getBlock()
    if arguments.break_synchronizer:
        break_synchronizer(block)

    port = block.findBTerm("hresetn")
    if port is None or port.getNet() is None:
        print("reset path check: FAIL no net on hresetn")
        return 1

    # fan-out of hresetn through combinational cells to register and memory inputs
    endpoints = []
    seen = set()
    frontier = [port.getNet()]
    while frontier:
        net = frontier.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            if master.isSequential() or master.isBlock():
                endpoints.append((inst, iterm.getMTerm().getName()))
                continue
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    frontier.append(output.getNet())

    domains = {}
    failures = []
    for inst, pin in endpoints:
        clock = clock_pin(inst)
        domain = clock_port(clock.getNet()) if clock is not None else None
        domains.setdefault(domain, []).append(f"{inst.getName()}/{pin}")
        if domain is None:
            failures.append(f"{inst.getName()}/{pin} has no clock traced to a port")
        elif domain != "hclk" and not (inst.getName().startswith(SYNCHRONIZER) and pin == "D"):
            failures.append(f"{inst.getName()}/{pin} is clocked by {domain}")

    core = domains.get("clk", [])
    for line in failures[:20]:
        print(f"reset path check: FAIL {line}")
    print(f"reset path check: hresetn reaches {len(domains.get('hclk', []))} hclk register inputs and "
          f"{len(core)} clk register inputs ({', '.join(core[:3])}{' ...' if len(core) > 3 else ''})")
    if not core:
        failures.append("no clk register in the fan-out, not even the synchronizer")
        print("reset path check: FAIL the synchronizer's first stage is not in the fan-out")
    passed = not failures
    print(f"reset path check: {'PASS' if passed else 'FAIL'}, {len(failures)} failures")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
