"""Counts the distinct die windows that sign-off DRC runs checked, from the window layouts in their folders, and
with --nets, how many of the windows that those nets' wires cross were among them."""

import argparse
import glob
import json
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import mfix_wires  # noqa: E402

# the sign-off command's DRC windows are squares of this side, from the die's origin
WINDOW_UM = 10.0


def crossed(def_path, nets_path, lef):
    """The windows, as column and row, that the wires and vias of the listed nets cross."""
    import re
    with open(def_path) as stream:
        text = stream.read()
    with open(nets_path) as stream:
        names = {line.strip() for line in stream if line.strip()}
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    spans = mfix_wires.sections(text)
    widths, vias = mfix_wires.read_lef([lef])
    vias.update(mfix_wires.def_vias(text, spans.get("VIAS"), units))
    rules = mfix_wires.def_rules(text, spans.get("NONDEFAULTRULES"), units)
    start, end = spans["NETS"]
    cells = set()
    found = set()
    for name, pins, routing in mfix_wires.net_entries(text[start:end]):
        if name not in names:
            continue
        found.add(name)
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", pins)
        for shape in mfix_wires.shapes(routing, rules[rule.group(1)] if rule else None, widths, vias, units):
            if shape[0] == "via":
                box = (shape[3], shape[4], shape[3], shape[4])
            else:
                box = shape[1:]
            step = WINDOW_UM * units
            for column in range(int(box[0] // step), int(box[2] // step) + 1):
                for row in range(int(box[1] // step), int(box[3] // step) + 1):
                    cells.add((column, row))
    missing = names - found
    if missing:
        sys.exit(f"{def_path}: no nets {' '.join(sorted(missing)[:5])}")
    return cells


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
    parser.add_argument("--def", dest="layout", help="the routed DEF, with --nets")
    parser.add_argument("--nets", help="nets whose wires' windows are counted, one a line")
    parser.add_argument("--lef", help="the technology LEF, with --nets")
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
    if arguments.nets:
        wanted = crossed(arguments.layout, arguments.nets, arguments.lef)
        checked = {(int(x // WINDOW_UM), int(y // WINDOW_UM)) for x, y in seen}
        hit = sorted(wanted & checked)
        print(f"windows that the listed nets cross: {len(wanted)}, checked: {len(hit)}")
        print("checked: " + " ".join(f"({c},{r})" for c, r in hit))
        print("not checked: " + " ".join(f"({c},{r})" for c, r in sorted(wanted - checked)))


if __name__ == "__main__":
    main()
