#!/usr/bin/env python3
"""Shapes added and removed on each layer between two routed DEFs of one design, for a run record.

Signal wiring is compared as drawn: every wire segment and patch on its metal layer, every via on its cut layer,
whatever net it belongs to. The supply nets and the placement are compared as text, since a metal-only change
leaves them alone.
"""

import argparse
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import mfix_wires  # noqa: E402


def drawn(path, lefs):
    with open(path) as stream:
        text = stream.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    spans = mfix_wires.sections(text)
    widths, vias = mfix_wires.read_lef(lefs)
    vias.update(mfix_wires.def_vias(text, spans.get("VIAS"), units))
    rules = mfix_wires.def_rules(text, spans.get("NONDEFAULTRULES"), units)
    cut = {}
    for name, shapes in vias.items():
        cut[name] = [layer for layer, _ in shapes if layer not in widths][0]
    counts = Counter()
    nets = {}
    start, end = spans["NETS"]
    for name, pins, routing in mfix_wires.net_entries(text[start:end]):
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", pins)
        shapes = mfix_wires.shapes(routing, rules[rule.group(1)] if rule else None, widths, vias, units)
        keys = []
        for shape in shapes:
            if shape[0] == "via":
                _, via, _, x, y = shape
                keys.append((cut[via], via, x, y))
            else:
                keys.append(shape)
        counts.update(keys)
        nets[name] = sorted(keys)
    fixed = {key: text[span[0]:span[1]] for key, span in spans.items() if key in ("COMPONENTS", "SPECIALNETS")}
    return counts, nets, fixed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="the routed DEF before the change")
    parser.add_argument("final", help="the routed DEF after it")
    parser.add_argument("--lef", nargs="+", required=True, help="the technology LEF")
    arguments = parser.parse_args()

    before, before_nets, before_fixed = drawn(arguments.start, arguments.lef)
    after, after_nets, after_fixed = drawn(arguments.final, arguments.lef)
    added = after - before
    removed = before - after
    layers = sorted({key[0] for key in list(added) + list(removed)},
                    key=lambda name: (int(re.sub(r"\D", "", name) or 0), name[0] == "M"))
    print("%-6s %8s %8s" % ("layer", "added", "removed"))
    for layer in layers:
        print("%-6s %8d %8d" % (layer, sum(n for k, n in added.items() if k[0] == layer),
                                sum(n for k, n in removed.items() if k[0] == layer)))
    if not layers:
        print("no signal shape changed")
    changed = sorted(name for name in set(before_nets) | set(after_nets) if before_nets.get(name) != after_nets.get(name))
    print("nets whose wiring changed: %d" % len(changed))
    for name in changed:
        print("  %s" % name)
    for key in ("COMPONENTS", "SPECIALNETS"):
        print("%s: %s" % (key, "unchanged" if before_fixed.get(key) == after_fixed.get(key) else "CHANGED"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
