#!/usr/bin/env python3
"""Places of the M2 stubs on spare outputs.

Every output pin of a spare cell that no net reaches gets a V1 via inside its M1 pin, on a signal track of M2, and
an M2 segment of one M1 pitch along that track, or half that where the track is crowded. A place is taken only
where the stub keeps clear of the other M2 shapes, the cells' own included, and of the other V1 cuts by what the
end-of-line and corner rules ask. Writes one line for each stub: instance, pin, via x, via y and the stub's end x,
in database units.
"""

import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import mfix_wires  # noqa: E402

# VIA12: cut 18 x 18, M1 enclosure 18 x 22, M2 enclosure 28 x 18, in database units of 1 nm
CUT_HALF = 9
M1_HALF_X = 9
M1_HALF_Y = 11
M2_HALF_X = 14
WIRE_HALF = 9
STUB_LENGTH = 36
# half as long, which still meets M2's minimum area (41 x 18 nm with the via's enclosure)
SHORT_STUB_LENGTH = 18
# Clearances around a stub along its own track, on the tracks beside it and between V1 cuts. The wide ones come
# first; the close ones are what the rules ask with a few nm to spare: 31 nm end to end on one track, 20 nm from
# a line end or corner to a line end on the next track (the corner rule counts each axis apart), 18 nm between
# cuts.
WIDE = {"same": 60, "next": 40, "cut": 54}
CLOSE = {"same": 40, "next": 24, "cut": 36}
BUCKET = 1000


def layer_rects(body):
    """Rectangles of a LEF port or obstruction by layer, in um."""
    rects = defaultdict(list)
    layer = None
    for line in body.splitlines():
        found = re.match(r"\s*LAYER (\S+)", line)
        if found:
            layer = found.group(1)
        found = re.match(r"\s*RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", line)
        if found:
            rects[layer].append([float(v) for v in found.groups()])
        if re.match(r"\s*POLYGON", line):
            raise SystemExit("polygons in LEF views are not read")
    return rects


def read_cells(paths):
    """Each cell's size, its signal pins with their direction and rectangles by layer, and its obstructions."""
    cells = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for macro in re.finditer(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", macro.group(2))
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1", macro.group(2), re.M | re.S):
                body = pin.group(2)
                if re.search(r"USE (POWER|GROUND)", body):
                    continue
                direction = re.search(r"DIRECTION (\S+)", body)
                pins[pin.group(1)] = (direction.group(1) if direction else "INPUT", layer_rects(body))
            obstruction = re.search(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", macro.group(2), re.M | re.S)
            cells[macro.group(1)] = {"size": (float(size.group(1)), float(size.group(2))) if size else None,
                                     "pins": pins, "obs": layer_rects(obstruction.group(1)) if obstruction else {}}
    return cells


def placed(rect, origin, orient, size):
    """A cell's rectangle at its place, in database units."""
    x1, y1, x2, y2 = rect
    width, height = size
    if orient == "N":
        points = [(x1, y1), (x2, y2)]
    elif orient == "FS":
        points = [(x1, height - y1), (x2, height - y2)]
    elif orient == "S":
        points = [(width - x1, height - y1), (width - x2, height - y2)]
    elif orient == "FN":
        points = [(width - x1, y1), (width - x2, y2)]
    else:
        raise SystemExit("orientation %s is not handled" % orient)
    xs = sorted(origin[0] + round(p[0] * 1000) for p in points)
    ys = sorted(origin[1] + round(p[1] * 1000) for p in points)
    return xs[0], ys[0], xs[1], ys[1]


class Layout:
    """Components, connections, M2 signal tracks and the regular wiring of a DEF, in database units."""

    def __init__(self, path, tech_lef):
        with open(path) as stream:
            text = stream.read()
        self.units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
        if self.units != 1000:
            raise SystemExit("%s: %d database units a micron, 1000 expected" % (path, self.units))
        spans = mfix_wires.sections(text)
        self.widths, self.vias = mfix_wires.read_lef([tech_lef])
        self.vias.update(mfix_wires.def_vias(text, spans.get("VIAS"), self.units))
        rules = mfix_wires.def_rules(text, spans.get("NONDEFAULTRULES"), self.units)
        self.components = {}
        start, end = spans["COMPONENTS"]
        for match in re.finditer(r"^\s+- (\S+) (\S+) [^;\n]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)",
                                 text[start:end], re.M):
            self.components[match.group(1)] = (match.group(2), (int(match.group(3)), int(match.group(4))),
                                               match.group(5))
        # the supply rails take the M2 track on each row boundary
        rows = {int(y) for y in re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+)", text, re.M)}
        self.tracks = []
        for start_y, count, step in re.findall(r"^TRACKS Y (-?\d+) DO (\d+) STEP (\d+) LAYER M2 ;", text, re.M):
            self.tracks.extend(int(start_y) + index * int(step) for index in range(int(count)))
        self.tracks = sorted(set(self.tracks) - rows)
        self.connections = defaultdict(list)
        self.routing = {}
        start, end = spans["NETS"]
        for name, pin_text, routing in mfix_wires.net_entries(text[start:end]):
            for instance, pin in re.findall(r"\( (\S+) (\S+) \)", pin_text):
                self.connections[name].append((instance, pin))
            if routing:
                rule = re.search(r"\+ NONDEFAULTRULE (\S+)", pin_text)
                self.routing[name] = (routing, rules[rule.group(1)] if rule else None)
        self.pin_net = {pin: name for name, pins in self.connections.items() for pin in pins}

    def wiring(self, name):
        """A net's wire rectangles (layer, x1, y1, x2, y2) and its vias (name, x, y)."""
        if name not in self.routing:
            return [], []
        routing, rule = self.routing[name]
        wires = []
        vias = []
        for shape in mfix_wires.shapes(routing, rule, self.widths, self.vias, self.units):
            if shape[0] == "via":
                vias.append((shape[1], shape[3], shape[4]))
            else:
                wires.append(shape)
        return wires, vias

    def via_shapes(self, via, x, y):
        return [(layer, x + round(x1 * 1000), y + round(y1 * 1000), x + round(x2 * 1000), y + round(y2 * 1000))
                for layer, (x1, y1, x2, y2) in self.vias[via]]

    def shapes(self, name):
        """Rectangles of a net's wiring, vias expanded, as (layer, x1, y1, x2, y2)."""
        wires, vias = self.wiring(name)
        return wires + [shape for via in vias for shape in self.via_shapes(*via)]


class Occupancy:
    """M2 rectangles and V1 cuts, bucketed by area for near look-ups."""

    def __init__(self):
        self.buckets = defaultdict(list)

    def add(self, layer, rect):
        x1, y1, x2, y2 = rect
        for bx in range(x1 // BUCKET, x2 // BUCKET + 1):
            for by in range(y1 // BUCKET, y2 // BUCKET + 1):
                self.buckets[(bx, by)].append((layer, rect))

    def near(self, layer, box):
        x1, y1, x2, y2 = box
        found = set()
        for bx in range(x1 // BUCKET, x2 // BUCKET + 1):
            for by in range(y1 // BUCKET, y2 // BUCKET + 1):
                for entry_layer, rect in self.buckets.get((bx, by), ()):
                    if entry_layer == layer and rect[0] < x2 and x1 < rect[2] and rect[1] < y2 and y1 < rect[3]:
                        found.add(rect)
        return found


def stub_shapes(x, y, direction, length):
    end = x + direction * length
    m2 = (min(x - M2_HALF_X, end - WIRE_HALF), y - WIRE_HALF, max(x + M2_HALF_X, end + WIRE_HALF), y + WIRE_HALF)
    cut = (x - CUT_HALF, y - CUT_HALF, x + CUT_HALF, y + CUT_HALF)
    return end, m2, cut


def clear(occupancy, m2, cut, gaps):
    x1, y1, x2, y2 = m2
    if occupancy.near("M2", (x1 - gaps["same"], y1, x2 + gaps["same"], y2)):
        return False
    # With the close gaps a shape on a track beside it may run alongside, if it does not end just past an end of the
    # stub or just short of it.
    gap = gaps["next"]
    for left, _, right, _ in occupancy.near("M2", (x1 - gap, y1 - 36, x2 + gap, y2 + 36)):
        if gaps is WIDE or right <= x1 or left >= x2 or x2 < right < x2 + gap or x1 - gap < left < x1:
            return False
    cx1, cy1, cx2, cy2 = cut
    reach = gaps["cut"] - 2 * CUT_HALF
    return not occupancy.near("V1", (cx1 - reach + 1, cy1 - reach + 1, cx2 + reach - 1, cy2 + reach - 1))


def candidates(rects, tracks):
    """Via places inside the pin's M1 rectangles, on M2 signal tracks, middle tracks first."""
    found = []
    for x1, y1, x2, y2 in rects:
        x = (x1 + x2) // 2
        if x - M1_HALF_X < x1 or x + M1_HALF_X > x2:
            continue
        middle = (y1 + y2) / 2
        inside = [y for y in tracks if y1 <= y - M1_HALF_Y and y + M1_HALF_Y <= y2]
        found.extend((x, y) for y in sorted(inside, key=lambda y: abs(y - middle)))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("def_file", help="the layout before detailed routing")
    parser.add_argument("--lef", nargs="+", required=True, help="the technology LEF, then the cell LEFs")
    parser.add_argument("--prefix", default="spare_", help="name prefix of the spare cells")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    cells = read_cells(arguments.lef[1:])
    layout = Layout(arguments.def_file, arguments.lef[0])

    # open outputs of the spares, and the area around them
    outputs = []
    for name, (master, origin, orient) in sorted(layout.components.items()):
        if not name.startswith(arguments.prefix):
            continue
        cell = cells.get(master)
        if cell is None:
            raise SystemExit("no LEF view of %s" % master)
        for pin, (direction, rects) in sorted(cell["pins"].items()):
            if direction == "OUTPUT" and (name, pin) not in layout.pin_net:
                outputs.append((name, pin, [placed(rect, origin, orient, cell["size"]) for rect in rects["M1"]]))
    reach = 2000
    areas = set()
    for _, _, rects in outputs:
        for x1, y1, x2, y2 in rects:
            for bx in range((x1 - reach) // BUCKET, (x2 + reach) // BUCKET + 1):
                for by in range((y1 - reach) // BUCKET, (y2 + reach) // BUCKET + 1):
                    areas.add((bx, by))

    # M2 and V1 near the spares, of the wiring and inside the cells
    occupancy = Occupancy()
    for name, (master, origin, orient) in layout.components.items():
        if (origin[0] // BUCKET, origin[1] // BUCKET) not in areas or master not in cells:
            continue
        cell = cells[master]
        layers = [rects for _, rects in cell["pins"].values()] + [cell["obs"]]
        for rects in layers:
            for layer in ("M2", "V1"):
                for rect in rects.get(layer, []):
                    occupancy.add(layer, placed(rect, origin, orient, cell["size"]))
    for name in layout.routing:
        for layer, x1, y1, x2, y2 in layout.shapes(name):
            if layer not in ("M2", "V1"):
                continue
            if any((bx, by) in areas for bx in range(x1 // BUCKET, x2 // BUCKET + 1)
                   for by in range(y1 // BUCKET, y2 // BUCKET + 1)):
                occupancy.add(layer, (x1, y1, x2, y2))

    lines = []
    missing = []
    for name, pin, rects in outputs:
        taken = None
        for gaps, length in ((WIDE, STUB_LENGTH), (CLOSE, STUB_LENGTH), (CLOSE, SHORT_STUB_LENGTH)):
            for x, y in candidates(rects, layout.tracks):
                for direction in (1, -1):
                    end, m2, cut = stub_shapes(x, y, direction, length)
                    if clear(occupancy, m2, cut, gaps):
                        taken = (x, y, end, m2, cut)
                        break
                if taken:
                    break
            if taken:
                break
        if taken is None:
            missing.append("%s/%s" % (name, pin))
            continue
        x, y, end, m2, cut = taken
        occupancy.add("M2", m2)
        occupancy.add("V1", cut)
        lines.append("%s %s %d %d %d" % (name, pin, x, y, end))
    with open(arguments.out, "w") as stream:
        stream.write("".join(line + "\n" for line in lines))
    print("%d spare outputs, %d stubs placed" % (len(outputs), len(lines)))
    for pin in missing:
        print("no clear place for a stub on %s" % pin)
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
