"""Counts the distinct die windows that sign-off DRC runs checked, from the window layouts in their folders."""

import argparse
import glob
import json
import os
import sys

import klayout.db as db


def windows(folder):
    boxes = {}
    for path in sorted(glob.glob(os.path.join(folder, "drc", "window*.gds"))):
        layout = db.Layout()
        layout.read(path)
        tops = layout.top_cells()
        if len(tops) != 1:
            sys.exit(f"{path}: {len(tops)} top cells")
        die = tops[0].dbbox()
        # The window's layout keeps the die's outline and the long straps whole, so the window is found from the
        # layers that were cut to it: the middle of their boxes.
        centres = []
        for index in layout.layer_indexes():
            box = tops[0].dbbox_per_layer(index)
            if box.empty() or box.width() > die.width() / 4 or box.height() > die.height() / 4:
                continue
            centres.append(box.center())
        if not centres:
            sys.exit(f"{path}: no layer is cut to a window")
        x = sorted(point.x for point in centres)[len(centres) // 2]
        y = sorted(point.y for point in centres)[len(centres) // 2]
        boxes[os.path.basename(path)] = (round(x, 2), round(y, 2))
    if not boxes:
        sys.exit(f"{folder}: no DRC windows")
    return boxes


def verdict(folder):
    """The run's DRC status and the violations that it judged, as its report gives them."""
    path = os.path.join(folder, "report.json")
    if not os.path.exists(path):
        sys.exit(f"{path}: missing")
    with open(path) as handle:
        check = json.load(handle).get("checks", {}).get("drc")
    if not check or "drc_violations" not in check.get("figures", {}):
        sys.exit(f"{path}: no DRC result")
    return check["status"], check["figures"]["drc_violations"]["value"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="output folders of sign-off runs that checked DRC")
    arguments = parser.parse_args()

    # Windows lie about 10 um apart; a change of layout inside one can move its middle by a little.
    seen = []

    def known(point):
        return any(abs(point[0] - other[0]) < 3.0 and abs(point[1] - other[1]) < 3.0 for other in seen)

    for folder in arguments.runs:
        points = list(windows(folder).values())
        new = [point for point in points if not known(point)]
        seen.extend(new)
        status, violations = verdict(folder)
        print(f"{folder}: {len(points)} windows, {len(new)} not checked by the runs before, DRC {status}, "
              f"{violations} violations")
    print(f"distinct windows checked: {len(seen)}")


if __name__ == "__main__":
    main()
