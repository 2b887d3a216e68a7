import re
import sys

LIMIT_PERCENT = 35.0
CELL = re.compile(r"\b(\w+)_ASAP7_75t_(R|L|SL|SRAM)\b")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def cell_names(path):
    text = open(path).read()
    if path.endswith(".def"):
        start, end = text.find("COMPONENTS"), text.find("END COMPONENTS")
        if start < 0 or end < 0:
            sys.exit(f"{path}: no COMPONENTS section")
        text = text[start:end]
        return re.findall(r"^\s*-\s+\S+\s+(\S+)", text, re.M)
    return re.findall(r"^\s*(\w+)\s+\S+\s*\(", text, re.M)


def main(path):
    flavours = {}
    for name in cell_names(path):
        match = CELL.fullmatch(name)
        if match and not match.group(1).startswith(PHYSICAL):
            flavours[match.group(2)] = flavours.get(match.group(2), 0) + 1
    total = sum(flavours.values())
    if total == 0:
        sys.exit(f"{path}: no standard cells found")
    share = 100.0 * flavours.get("SL", 0) / total
    counts = ", ".join(f"{flavour} {count}" for flavour, count in sorted(flavours.items()))
    print(f"{path}: {total} cells ({counts}), SLVT {share:.1f}% against at most {LIMIT_PERCENT:.0f}%")
    if share > LIMIT_PERCENT:
        print("SLVT share over the limit")
        return 1
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: check_vt_share.py PLACED.def|NETLIST.v")
    sys.exit(main(sys.argv[1]))
