import re
import sys
from pathlib import Path

# The output ports' nets of a SPEF file, with its header, ports and the names that those nets use,
# so that a timer can read them again on their own in a second or two.
source, target = Path(sys.argv[1]), Path(sys.argv[2])
header, names, ports, nets = [], {}, [], []
outputs = set()
section, kept = "header", None
with source.open() as lines:
    for line in lines:
        if line.startswith("*NAME_MAP"):
            section = "map"
            continue
        if line.startswith("*PORTS"):
            section = "ports"
        elif line.startswith("*D_NET"):
            section = "nets"
            name = line.split()[1]
            kept = [] if names.get(name, name) in outputs else None
            if kept is not None:
                nets.append(kept)
        if section == "header":
            header.append(line)
        elif section == "map":
            if found := re.match(r"(\*\d+) (\S+)", line):
                names[found[1]] = found[2]
        elif section == "ports":
            ports.append(line)
            if len(fields := line.split()) >= 2 and fields[1] == "O":
                outputs.add(names.get(fields[0], fields[0]))
        elif kept is not None:
            kept.append(line)

if not outputs or len(nets) != len(outputs):
    sys.exit(f"output_spef: {len(nets)} nets for {len(outputs)} output ports in {source}")
used = set(re.findall(r"\*\d+", "".join(ports)))
for net in nets:
    for line in net:
        used.update(re.findall(r"\*\d+", line))
with target.open("w") as written:
    written.writelines(header)
    written.write("*NAME_MAP\n")
    written.writelines(f"{index} {names[index]}\n" for index in sorted(used, key=lambda index: int(index[1:])) if index in names)
    written.write("\n")
    written.writelines(ports)
    for net in nets:
        written.writelines(net)
print(f"output_spef: {len(nets)} output nets of {source.name}, {len(used & set(names))} names")
