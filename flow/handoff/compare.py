import argparse
import re
import sys
from pathlib import Path

# figure kinds, and whether a larger model figure is the pessimistic one
KINDS = {("setup", "max"): ("setup", 1), ("hold", "min"): ("hold", 1),
         ("clock_to_output", "max"): ("clock to output, max", 1), ("clock_to_output", "min"): ("clock to output, min", -1),
         ("output_transition", "max"): ("output transition, max", 1), ("output_transition", "min"): ("output transition, min", -1),
         ("combinational", "max"): ("input to output, max", 1), ("combinational", "min"): ("input to output, min", -1),
         ("combinational_transition", "max"): ("input to output transition, max", 1),
         ("combinational_transition", "min"): ("input to output transition, min", -1)}
OPTIMISTIC_PS = 0.5
PESSIMISTIC_PS = 10.0


def read(path, problems):
    rows = {}
    if not path.exists():
        problems.append(f"{path.name}: missing")
        return rows
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 7 or (fields[1], fields[5]) not in KINDS or not re.fullmatch(r"-?\d+\.\d+", fields[6]):
            problems.append(f"{path.name}:{number}: unread line '{line}'")
            continue
        key = tuple(fields[:6])
        if key in rows:
            problems.append(f"{path.name}:{number}: repeated figure {' '.join(key)}")
        rows[key] = float(fields[6])
    if not rows:
        problems.append(f"{path.name}: no figure")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("work", type=Path)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--sets", nargs="+", required=True)
    parser.add_argument("--output", type=Path, required=True)
    args = parser.parse_args()

    problems, rows = [], []
    ports = [line.split()[0] for line in (args.work / "ports.txt").read_text().splitlines() if line.split()[2] == "SIGNAL"]
    timed = set()
    for set_name in args.sets:
        for corner in args.corners:
            flat = read(args.work / f"flat_{set_name}_{corner}.tsv", problems)
            model = read(args.work / f"model_{set_name}_{corner}.tsv", problems)
            for key in sorted(set(flat) | set(model)):
                point, kind, port, related, rf, side = key
                name, sign = KINDS[(kind, side)]
                timed.update([port, related.split(":")[0]])
                if key not in flat or key not in model:
                    problems.append(f"{set_name} {corner} {' '.join(key)}: {'no flat figure' if key not in flat else 'no model figure'}")
                    continue
                rows.append((set_name, corner, point, name, port, related, rf, flat[key], model[key],
                             sign * (model[key] - flat[key])))

    header = ["set", "corner", "point", "figure", "port", "related", "edge", "flat_ps", "model_ps", "pessimism_ps"]
    lines = ["\t".join(header)]
    lines += ["\t".join([*row[:7], f"{row[7]:.3f}", f"{row[8]:.3f}", f"{row[9]:.3f}"]) for row in rows]
    args.output.write_text("\n".join(lines) + "\n")

    # worst row of each kind by set and corner, and the largest pessimism beside it
    print("set\tcorner\tfigure\tport\trelated\tedge\tpoint\tflat_ps\tmodel_ps\tpessimism_ps\tlargest_pessimism_ps")
    groups = {}
    for row in rows:
        groups.setdefault((row[0], row[1], row[3]), []).append(row)
    for (set_name, corner, name), members in groups.items():
        worst = min(members, key=lambda row: row[9])
        largest = max(row[9] for row in members)
        print("\t".join([set_name, corner, name, worst[4], worst[5], worst[6], worst[2],
                         f"{worst[7]:.1f}", f"{worst[8]:.1f}", f"{worst[9]:.1f}", f"{largest:.1f}"]))

    optimistic = [row for row in rows if row[9] < -OPTIMISTIC_PS]
    loose = [row for row in rows if row[9] > PESSIMISTIC_PS]
    untimed = [port for port in ports if port not in timed]
    print(f"compare: {len(untimed)} of {len(ports)} signal ports without a timed figure in either view: "
          + (" ".join(untimed[:12]) + (" ..." if len(untimed) > 12 else "")))
    for row in optimistic[:10]:
        print(f"compare: optimistic by {-row[9]:.1f} ps: {' '.join(row[:7])}")
    for row in loose[:10]:
        print(f"compare: pessimistic by {row[9]:.1f} ps: {' '.join(row[:7])}")
    print(f"compare: {len(rows)} rows, {len(optimistic)} more than {OPTIMISTIC_PS} ps optimistic, "
          f"{len(loose)} more than {PESSIMISTIC_PS:g} ps pessimistic, {len(problems)} not computed")
    if problems:
        sys.exit("compare: not computed:\n  " + "\n  ".join(problems[:20]) + ("\n  ..." if len(problems) > 20 else ""))
    if optimistic or loose:
        sys.exit("compare: FAIL")


if __name__ == "__main__":
    main()
