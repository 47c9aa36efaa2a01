"""Total capacitance and resistance of named nets in a SPEF, with its units."""
import re
import sys


def read(path, wanted):
    names = {}
    units = {"C": 1.0, "R": 1.0}
    scale = {"FF": 1.0, "PF": 1000.0, "OHM": 0.001, "KOHM": 1.0}
    found = {}
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                units["C"] = float(value) * scale[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                units["R"] = float(value) * scale[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map" and line.startswith("*") and not line.startswith("*NAME_MAP"):
                match = re.match(r"^(\*\d+)\s+(\S+)", line)
                if match:
                    names[match.group(1)] = match.group(2).replace("\\", "")
                else:
                    section = None
            if line.startswith("*D_NET"):
                _, name, total = line.split()[:3]
                name = names.get(name, name).replace("\\", "")
                net = name if name in wanted else None
                if net:
                    found[net] = {"C": float(total) * units["C"], "R": 0.0, "segments": 0}
                section = "net"
            elif net and line.startswith("*RES"):
                section = "res"
            elif net and line.startswith("*CAP"):
                section = "cap"
            elif net and line.startswith("*END"):
                net = None
            elif net and section == "res":
                fields = line.split()
                if len(fields) == 4:
                    found[net]["R"] += float(fields[3]) * units["R"]
                    found[net]["segments"] += 1
    return found


if __name__ == "__main__":
    if len(sys.argv) < 3:
        sys.exit("usage: spef_nets.py SPEF NET...")
    wanted = set(sys.argv[2:])
    found = read(sys.argv[1], wanted)
    missing = wanted - set(found)
    for name in sys.argv[2:]:
        if name in found:
            item = found[name]
            print(f"net {name}: C {item['C']:.2f} fF, R {item['R'] * 1000:.1f} ohm over {item['segments']} segments")
    if missing:
        sys.exit(f"spef_nets: {len(missing)} nets not in {sys.argv[1]}: {' '.join(sorted(missing))}")
