"""Counts the cells of a layout's DEF by what placed them, for the size figures in the README."""

import argparse
import re
import sys

CLASSES = [
    ("fill and taps", r"^(FILLER|TAP|PHY_EDGE)"),
    ("hold buffers", r"^hold"),
    ("clock tree", r"^(clkbuf|memory_clock|clk_delay|axi_clk_delay)"),
    ("port buffers", r"^(input|output)\d"),
    ("timing and slew repair", r"^(rebuffer|remap|load_slew|split|gate_clone|wire\d|max_length)"),
    ("spare cells", r"^spare"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    arguments = parser.parse_args()

    counts = {name: 0 for name, _ in CLASSES}
    counts["netlist and its resizing"] = 0
    inside = False
    with open(arguments.def_file) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if not inside or not match:
                continue
            name = match.group(1).lstrip("\\")
            for label, pattern in CLASSES:
                if re.search(pattern, name):
                    counts[label] += 1
                    break
            else:
                counts["netlist and its resizing"] += 1
    if not any(counts.values()):
        sys.exit(f"no components in {arguments.def_file}")
    placed = sum(value for label, value in counts.items() if label != "fill and taps")
    for label, value in counts.items():
        print(f"{label:28s} {value:8d}")
    print(f"{'placed cells without fill':28s} {placed:8d}")


if __name__ == "__main__":
    main()
