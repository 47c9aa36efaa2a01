import argparse
import json
import math
import statistics
import sys
from pathlib import Path

import klayout.db as kdb

# sign-off cuts the die into windows of about 10 um and writes each drawn window as a GDS whose
# routing layers are clipped to the window and a small halo
WINDOW_UM = 10.0
CLIPPED_UM = 15.0


def window_centre(path):
    layout = kdb.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    centres = []
    for index in layout.layer_indexes():
        region = kdb.Region(top.shapes(index))
        if region.is_empty():
            continue
        box = region.bbox()
        width, height = box.width() * layout.dbu, box.height() * layout.dbu
        if width < CLIPPED_UM and height < CLIPPED_UM:
            centres.append(((box.left + box.right) / 2 * layout.dbu, (box.bottom + box.top) / 2 * layout.dbu))
    if not centres:
        return None
    return statistics.median(x for x, _ in centres), statistics.median(y for _, y in centres)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="sign-off output folders, each with drc/ and report.json")
    parser.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="default: the die of the first run's report")
    parser.add_argument("--json", help="write the windows of each run here")
    arguments = parser.parse_args()

    if arguments.die:
        width, height = arguments.die
    else:
        report = Path(arguments.runs[0]) / "report.json"
        figures = json.loads(report.read_text()).get("figures", {}) if report.is_file() else {}
        if "die_width_um" not in figures or "die_height_um" not in figures:
            print(f"drc windows: FAIL no die size in {report}")
            return 1
        width, height = figures["die_width_um"], figures["die_height_um"]
    columns, rows = math.ceil(width / WINDOW_UM), math.ceil(height / WINDOW_UM)
    pitch_x, pitch_y = width / columns, height / rows
    failed = False
    covered = {}
    summary = {}
    for run in arguments.runs:
        run = Path(run)
        report = run / "report.json"
        windows = sorted((run / "drc").glob("window*.gds"), key=lambda path: int(path.stem[6:]))
        if not report.is_file() or not windows:
            print(f"drc windows: FAIL {run}: no report.json or no window GDS")
            failed = True
            continue
        check = json.loads(report.read_text())["checks"].get("drc", {})
        figures = check.get("figures", {})
        markers = figures.get("drc_violations", {}).get("value")
        drawn = set()
        for path in windows:
            centre = window_centre(path)
            if centre is None:
                print(f"drc windows: FAIL {path}: no clipped layer to place the window by")
                failed = True
                continue
            cell = (int(centre[0] // pitch_x), int(centre[1] // pitch_y))
            if not (0 <= cell[0] < columns and 0 <= cell[1] < rows):
                print(f"drc windows: FAIL {path}: centre {centre} lies off the die")
                failed = True
                continue
            drawn.add(cell)
        if check.get("status") != "pass" or markers is None:
            print(f"drc windows: FAIL {run}: drc {check.get('status')}, judged markers {markers}")
            failed = True
        new = drawn - set(covered)
        for cell in drawn:
            covered.setdefault(cell, run.name)
        summary[run.name] = {"windows": sorted(drawn), "markers": markers}
        print(f"drc windows: {run.name}: {len(drawn)} windows, {len(new)} not drawn before, "
              f"{len(covered)} of {columns * rows} covered, drc {check.get('status')}, judged markers {markers}")

    total = columns * rows
    missing = sorted(set((column, row) for column in range(columns) for row in range(rows)) - set(covered))
    share = len(covered) / total
    print(f"drc windows: {len(covered)} of {total} windows ({share:.1%}) checked at least once; "
          f"windows of {pitch_x:.3f} x {pitch_y:.3f} um, column and row from the south-west corner")
    print("drc windows: never drawn: " + (" ".join(f"{column},{row}" for column, row in missing) or "none"))
    if arguments.json:
        Path(arguments.json).write_text(json.dumps({"runs": summary, "never_drawn": missing}, indent=1))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
