#!/usr/bin/env python3
"""Whether a routed change leaves the M1 mask as it was.

Every V1 via that the change adds or removes is found, and its M1 enclosure must lie inside an M1 shape of the pin
of the cell that it lands on, so that the union of M1 shapes does not change. M1 wiring of signal nets and the
supply nets' text must be equal in both layouts. Prints one line for each via that fails and exits 1 then, or when
a layout cannot be read.
"""

import argparse
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import mfix_wires  # noqa: E402


def read_cells(paths):
    """The M1 rectangles of each pin of each cell, and each cell's size, in microns."""
    cells = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for macro in re.finditer(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", macro.group(2))
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1", macro.group(2), re.M | re.S):
                rects = []
                layer = None
                for line in pin.group(2).splitlines():
                    found = re.match(r"\s*LAYER (\S+)", line)
                    if found:
                        layer = found.group(1)
                    found = re.match(r"\s*RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", line)
                    if found and layer == "M1":
                        rects.append([float(v) for v in found.groups()])
                    if re.match(r"\s*POLYGON", line) and layer == "M1":
                        raise SystemExit("%s/%s: polygon pins are not read" % (macro.group(1), pin.group(1)))
                pins[pin.group(1)] = rects
            cells[macro.group(1)] = {"size": (float(size.group(1)), float(size.group(2))) if size else None,
                                     "pins": pins}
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


def layout(path, lefs):
    with open(path) as stream:
        text = stream.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    if units != 1000:
        raise SystemExit("%s: %d database units a micron, 1000 expected" % (path, units))
    spans = mfix_wires.sections(text)
    widths, vias = mfix_wires.read_lef(lefs)
    vias.update(mfix_wires.def_vias(text, spans.get("VIAS"), units))
    rules = mfix_wires.def_rules(text, spans.get("NONDEFAULTRULES"), units)
    start, end = spans["NETS"]
    v1 = Counter()
    m1 = Counter()
    pins = {}
    for name, pin_text, routing in mfix_wires.net_entries(text[start:end]):
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", pin_text)
        for shape in mfix_wires.shapes(routing, rules[rule.group(1)] if rule else None, widths, vias, units):
            if shape[0] == "via":
                if any(layer == "M1" for layer, _ in vias[shape[1]]):
                    v1[(name, shape[1], shape[3], shape[4])] += 1
            elif shape[0] == "M1":
                m1[(name,) + shape] += 1
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", pin_text):
            pins.setdefault(name, []).append((instance, pin))
    components = {}
    start, end = spans["COMPONENTS"]
    for match in re.finditer(r"^\s+- (\S+) (\S+) [^;\n]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text[start:end], re.M):
        components[match.group(1)] = (match.group(2), (int(match.group(3)), int(match.group(4))), match.group(5))
    special = text[spans["SPECIALNETS"][0]:spans["SPECIALNETS"][1]]
    return v1, m1, pins, components, special, vias


def inside(inner, outer):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="the routed DEF before the change")
    parser.add_argument("final", help="the routed DEF after it")
    parser.add_argument("--lef", nargs="+", required=True, help="the technology LEF, then the cell LEFs")
    arguments = parser.parse_args()

    cells = read_cells(arguments.lef[1:])
    before, before_m1, before_pins, components, before_special, vias = layout(arguments.start, arguments.lef[:1])
    after, after_m1, after_pins, after_components, after_special, _ = layout(arguments.final, arguments.lef[:1])
    faults = []
    if components != after_components:
        faults.append("the placement differs")
    if before_special != after_special:
        faults.append("the supply nets differ")
    if before_m1 != after_m1:
        faults.append("M1 wiring of signal nets differs: %d shapes" % sum(((before_m1 - after_m1) +
                                                                          (after_m1 - before_m1)).values()))
    changed = [("added", key, after_pins) for key in (after - before)] + \
              [("removed", key, before_pins) for key in (before - after)]
    for kind, (net, via, x, y), pins in sorted(changed, key=lambda item: item[1]):
        enclosure = [values for layer, values in vias[via] if layer == "M1"][0]
        box = (x + round(enclosure[0] * 1000), y + round(enclosure[1] * 1000),
               x + round(enclosure[2] * 1000), y + round(enclosure[3] * 1000))
        found = None
        for instance, pin in pins.get(net, []):
            if instance == "PIN":
                continue
            master, origin, orient = components[instance]
            cell = cells.get(master)
            if cell is None:
                raise SystemExit("no LEF view of %s" % master)
            for rect in cell["pins"].get(pin, []):
                if inside(box, placed(rect, origin, orient, cell["size"])):
                    found = "%s/%s" % (instance, pin)
                    break
            if found:
                break
        if found is None:
            faults.append("%s %s of %s at %.3f %.3f lies outside every M1 pin of the net" % (
                kind, via, net, x / 1000, y / 1000))
    added = sum(1 for kind, _, _ in changed if kind == "added")
    print("V1 vias added %d, removed %d" % (added, len(changed) - added))
    for fault in faults:
        print("FAIL: %s" % fault)
    if faults:
        return 1
    print("M1 mask unchanged: every added or removed V1 via lies inside an M1 pin of its net")
    return 0


if __name__ == "__main__":
    sys.exit(main())
