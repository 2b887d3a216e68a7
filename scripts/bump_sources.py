"""Prints the sign-off feed points of the supply nets: one point on each M9 strap under each bump.

The chip's flip-chip bumps are 16 um wide on a 50 um pitch for each rail, with VSS offset from VDD by
25 um in both directions. A bump feeds every strap of its net that it covers.
"""

import argparse
import re
import sys

PITCH = 50.0
WIDTH = 16.0
FIRST = {"VDD": 25.0, "VSS": 50.0}


def straps(def_path, layer):
    found = {"VDD": set(), "VSS": set()}
    net = None
    inside = False
    scale = 1000.0
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            if line.startswith("SPECIALNETS"):
                inside = True
                continue
            if line.startswith("END SPECIALNETS"):
                inside = False
            if not inside:
                continue
            match = re.match(r"\s*-\s+(\S+)", line)
            if match:
                net = match.group(1)
            wire = re.search(rf"\b{layer}\s+\d+\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\d+)\s+(\d+)\s*\)", line)
            if wire and net in found:
                x1, y1, x2, y2 = (int(value) / scale for value in wire.groups())
                if x1 == x2:
                    found[net].add((x1, min(y1, y2), max(y1, y2)))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--layer", default="M9")
    arguments = parser.parse_args()

    found = straps(arguments.def_file, arguments.layer)
    for net, lines in found.items():
        if not lines:
            sys.exit(f"no {arguments.layer} straps of {net} in {arguments.def_file}")
    right = max(x for lines in found.values() for x, _, _ in lines)
    top = max(y for lines in found.values() for _, _, y in lines)

    for net in ("VDD", "VSS"):
        points = []
        bump_y = FIRST[net]
        while bump_y <= top:
            bump_x = FIRST[net]
            while bump_x <= right + WIDTH / 2:
                for x, low, high in sorted(found[net]):
                    if abs(x - bump_x) <= WIDTH / 2 and low <= bump_y <= high:
                        points.append(f'["{arguments.layer}", {x:.3f}, {bump_y:.3f}]')
                bump_x += PITCH
            bump_y += PITCH
        if not points:
            sys.exit(f"no bump of {net} lands on a strap")
        print(f"sources.{net} = [{', '.join(points)}]")


if __name__ == "__main__":
    main()
