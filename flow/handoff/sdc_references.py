import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

DELAY = re.compile(r"^set_(input|output)_delay\s")
CLOCK = re.compile(r"\s-clock \[get_clocks \{([^}]+)\}\]")
REFERENCE = re.compile(r"\s-reference_pin \[get_pins \{([^}]+)\}\]")


class Unread(Exception):
    pass


def statements(path):
    if not path.is_file():
        raise Unread(f"{path}: no such file")
    return path.read_text().replace("\\\n", " ").splitlines()


def references(path):
    """{clock: {reference pin, or None without one: port delays}} of an SDC as write_sdc gives it."""
    found = {}
    for line in statements(path):
        if not DELAY.match(line):
            continue
        clock = CLOCK.search(line)
        if not clock or len(REFERENCE.findall(line)) > 1:
            raise Unread(f"{path}: unread port delay '{line[:120]}'")
        reference = REFERENCE.search(line)
        pins = found.setdefault(clock[1], {})
        key = reference[1] if reference else None
        pins[key] = pins.get(key, 0) + 1
    if not found:
        raise Unread(f"{path}: no port delay")
    return found


def describe(pins):
    return ", ".join(f"{pin or 'no reference'} ({count} port delays)" for pin, count in sorted(pins.items(), key=str))


def signoff_modes(report):
    """The modes that sign-off timed at any corner, from its slack items (setup/MODE/CORNER)."""
    try:
        items = report["checks"]["slack"]["items"]
    except (KeyError, TypeError):
        raise Unread("the report has no slack check")
    modes = {item["name"].split("/")[1] for item in items if item.get("name", "").startswith("setup/")}
    if not modes:
        raise Unread("the report's slack check has no setup item")
    return modes


def digest(path):
    if not path.is_file():
        raise Unread(f"{path}: no such file")
    with path.open("rb") as file:
        return hashlib.file_digest(file, "sha256").hexdigest()


def same_database(report, database):
    layouts = [(name, value) for name, value in report.get("inputs", {}).items() if name.endswith(".odb")]
    if len(layouts) != 1:
        raise Unread(f"the report lists {len(layouts)} databases among its inputs, not one")
    name, timed = layouts[0]
    path = database / "6_final.odb"
    local = digest(path)
    if local != timed:
        raise Unread(f"the report timed {name} (sha256 {timed[:12]}), not {path} (sha256 {local[:12]})")
    return name, timed


def changed_constraints(report, root, modes):
    """The SDC sources that sign-off read and that differ in the project now."""
    sources = {name: value for name, value in report.get("inputs", {}).items() if name.endswith(".sdc")}
    for mode in modes:
        if f"constraints/{mode}.sdc" not in sources:
            raise Unread(f"the report lists no constraints/{mode}.sdc among its inputs")
    return [f"{name} (sha256 {value[:12]} in sign-off, {digest(root / name)[:12]} here)"
            for name, value in sorted(sources.items()) if digest(root / name) != value]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", type=Path, help="sign-off's report.json of the database")
    parser.add_argument("database", type=Path, help="the results folder that the views were written from")
    parser.add_argument("sdc", type=Path, nargs="+", help="the hand-off SDCs, DESIGN_MODE.sdc")
    parser.add_argument("--corner", required=True, help="the corner that the hand-off SDCs were written at")
    parser.add_argument("--root", type=Path, default=Path("."), help="the project that the hand-off SDCs were sourced from")
    args = parser.parse_args()

    try:
        try:
            report = json.loads(args.report.read_text())
        except (OSError, ValueError) as error:
            raise Unread(f"{args.report}: {error}")
        name, timed = same_database(report, args.database)
        print(f"sdc_references: {args.report} (verdict {report.get('verdict')}) timed {name}, "
              f"which is {args.database / '6_final.odb'} (sha256 {timed[:12]})")

        handoff = {path.stem.rpartition("_")[2]: path for path in args.sdc}
        modes = signoff_modes(report)
        if set(handoff) != modes:
            raise Unread(f"sign-off timed the modes {' '.join(sorted(modes))}, the hand-off SDCs are for {' '.join(sorted(handoff))}")
        changed = changed_constraints(report, args.root, modes)
        for source in changed:
            print(f"sdc_references: changed since sign-off: {source}")

        pairs = 0
        differ = []
        for mode in sorted(modes):
            effective = args.report.parent / "timing" / mode / args.corner / "effective.sdc"
            ours, theirs = references(handoff[mode]), references(effective)
            for clock in sorted(set(ours) | set(theirs)):
                pairs += 1
                mine, signoff = ours.get(clock, {}), theirs.get(clock, {})
                single = all(len([pin for pin in pins if pin]) == 1 for pins in (mine, signoff))
                if single and mine == signoff:
                    print(f"{mode} {clock} at {args.corner}: {describe(mine)} in both")
                    continue
                differ.append(f"{mode} {clock}")
                print(f"{mode} {clock} at {args.corner}: hand-off {describe(mine) or 'no port delay'}; "
                      f"sign-off {describe(signoff) or 'no port delay'}")
    except Unread as error:
        print(f"sdc_references: unread: {error}")
        return 1

    if differ or changed:
        print(f"sdc_references: fail, {len(differ)} of {pairs} mode and clock pairs refer to other registers than sign-off's, "
              f"{len(changed)} SDC sources changed since sign-off")
        return 1
    print(f"sdc_references: pass, {pairs} of {pairs} mode and clock pairs refer to sign-off's registers, "
          f"from the SDC sources that sign-off read")
    return 0


if __name__ == "__main__":
    sys.exit(main())
