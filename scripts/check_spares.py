#!/usr/bin/env python3
"""Spare cells of a routed layout against the grade's plan.

Counts the spare gates of each group by type and the spare flops by clock, a reset flop being one whose D comes
from an AND2 fed by its clock's synchronized reset, and checks that every signal pin of a spare cell has M2
access: a V1 cut of its own net inside its M1 pin, with M2 going on from it (a wire or a V2 via). Prints a table
and exits 1 when a pin lacks that access or a group holds fewer cells of a kind than the plan.
"""

import argparse
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from spare_stubs import Layout, placed, read_cells  # noqa: E402

SPARE = re.compile(r"^spare_([a-z0-9]+)_")
FLAVOUR = re.compile(r"_ASAP7_75t_[A-Z]+$")
BUFFER = re.compile(r"^(BUF|HB|INV)")

PLAN_SCRIPT = """
foreach file $files { source $file }
foreach {group pattern} $spare_groups { puts [list group $group] }
dict for {master count} $spare_gates { puts [list gate $master $count] }
dict for {group kinds} $spare_flops { dict for {kind count} $kinds { puts [list flop $group $kind $count] } }
dict for {clock pattern} $spare_resets { puts [list reset $clock $pattern] }
"""


def read_plan(settings):
    script = "set files {%s}\n%s" % (" ".join(settings), PLAN_SCRIPT)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode:
        raise SystemExit("the settings cannot be read: %s" % result.stderr.strip())
    groups = []
    gates = {}
    flops = defaultdict(dict)
    resets = {}
    for line in result.stdout.splitlines():
        words = line.split()
        if words[0] == "group":
            groups.append(words[1])
        elif words[0] == "gate":
            gates[FLAVOUR.sub("", words[1])] = int(words[2])
        elif words[0] == "flop":
            flops[words[1]][words[2]] = int(words[3])
        else:
            resets[words[1]] = re.compile(line.split(None, 2)[2].strip("{}"))
    return groups, gates, flops, resets


def plain(name):
    return name.replace("\\", "")


class Netlist:
    def __init__(self, layout):
        self.layout = layout
        self.masters = {name: entry[0] for name, entry in layout.components.items()}

    def driver(self, net):
        for component, pin in self.layout.connections.get(net, []):
            if component == "PIN":
                return component, pin
            master = self.masters[component]
            if (BUFFER.match(master) and pin == "Y") or (master.startswith("ICG") and pin == "GCLK") or \
                    pin in ("QN", "Y", "H", "L"):
                return component, pin
        return None

    def clock(self, flop):
        """The clock port behind a flop's clock pin, through buffers and clock gates."""
        net = self.layout.pin_net.get((flop, "CLK"))
        for _ in range(100):
            found = self.driver(net) if net else None
            if found is None:
                return None
            component, pin = found
            if component == "PIN":
                return pin
            master = self.masters[component]
            if BUFFER.match(master):
                net = self.layout.pin_net.get((component, "A"))
            elif master.startswith("ICG"):
                net = self.layout.pin_net.get((component, "CLK"))
            else:
                return None
        return None

    def source(self, net):
        """The cell output behind a net through buffers and inverters, and the inversions passed."""
        inversions = 0
        for _ in range(100):
            found = self.driver(net) if net else None
            if found is None or found[0] == "PIN":
                return None, None, inversions
            component, pin = found
            master = self.masters[component]
            if not BUFFER.match(master):
                return component, pin, inversions
            inversions += master.startswith("INV")
            net = self.layout.pin_net.get((component, "A"))
        return None, None, inversions

    def reset_clock(self, flop, resets):
        """The clock whose synchronized active-low reset reaches the flop's D through an AND2, if any."""
        gate, pin, _ = self.source(self.layout.pin_net.get((flop, "D")))
        if gate is None or not FLAVOUR.sub("", self.masters[gate]).startswith("AND2"):
            return None
        for input_pin in ("A", "B"):
            source, output, inversions = self.source(self.layout.pin_net.get((gate, input_pin)))
            if source is None or output != "QN" or inversions % 2:
                continue
            for clock, pattern in resets.items():
                if pattern.search(plain(source)):
                    return clock
        return None


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(inner, outer):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def m2_access(layout, cells, name, pin):
    """Whether a pin is reached on M2 by its own net: on the pin's own M2 where the cell has one, else by a V1 via
    inside its M1 with an M2 wire or a V2 via going on from it."""
    net = layout.pin_net.get((name, pin))
    if net is None:
        return False
    master, origin, orient = layout.components[name]
    cell = cells[master]
    rects = {layer: [placed(rect, origin, orient, cell["size"]) for rect in found]
             for layer, found in cell["pins"][pin][1].items()}
    wires, vias = layout.wiring(net)
    m2_wires = [shape[1:] for shape in wires if shape[0] == "M2"]
    via_m2 = [shape[1:] for via in vias for shape in layout.via_shapes(*via) if shape[0] == "M2"]
    if any(overlap(shape, rect) for shape in m2_wires + via_m2 for rect in rects.get("M2", [])):
        return True
    upper = [shape[1:] for via in vias for shape in layout.via_shapes(*via)
             if shape[0] == "M2" and any(layer == "V2" for layer, _ in layout.vias[via[0]])]
    for via in vias:
        shapes = {layer: rect for layer, *rect in layout.via_shapes(*via)}
        if "V1" not in shapes or not any(inside(shapes["V1"], rect) for rect in rects.get("M1", [])):
            continue
        if any(overlap(shapes["M2"], rect) for rect in m2_wires + upper):
            return True
    return False


def loads(layout, name, pin):
    net = layout.pin_net.get((name, pin))
    return [entry for entry in layout.connections.get(net, []) if entry != (name, pin)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="the routed layout")
    parser.add_argument("--lef", nargs="+", required=True, help="the technology LEF, then the cell LEFs")
    parser.add_argument("--settings", nargs="+", required=True, help="the flow's settings, then the grade's")
    arguments = parser.parse_args()

    groups, gates, flops, resets = read_plan(arguments.settings)
    cells = read_cells(arguments.lef[1:])
    layout = Layout(arguments.def_file, arguments.lef[0])
    netlist = Netlist(layout)

    # spare cells by group and kind, and the pins of every cell of a group
    found = defaultdict(Counter)
    pins = Counter()
    open_pins = []
    strangers = set()
    for name, (master, _, _) in sorted(layout.components.items()):
        match = SPARE.match(name)
        if not match:
            continue
        group = match.group(1)
        if group not in groups:
            strangers.add(group)
            continue
        cell = FLAVOUR.sub("", master)
        output = [pin for pin, (direction, _) in cells[master]["pins"].items() if direction == "OUTPUT"]
        driven = [entry for pin in output for entry in loads(layout, name, pin)]
        if cell.startswith("SDFH"):
            clock = netlist.clock(name)
            reset = netlist.reset_clock(name, resets)
            found[group]["%s_reset" % clock if reset == clock else str(clock)] += 1
        elif cell.startswith("TIE") and driven:
            found[group]["ties"] += 1
        elif cell.startswith("AND2") and any(pin == "D" and netlist.masters[component].startswith("SDFH")
                                             for component, pin in driven):
            found[group]["reset gates"] += 1
        else:
            found[group][cell] += 1
        for pin in cells[master]["pins"]:
            pins[group] += 1
            if not m2_access(layout, cells, name, pin):
                open_pins.append("%s/%s" % (name, pin))

    # the table, each short count marked with its plan
    kinds = list(gates) + sorted({kind for group in groups for kind in flops.get(group, {})})
    header = ["group"] + kinds + ["ties", "reset gates", "pins", "no M2"]
    rows = []
    short = []
    for group in groups:
        plan = dict(gates)
        plan.update(flops.get(group, {}))
        row = [group]
        for kind in kinds:
            count = found[group][kind]
            wanted = plan.get(kind, 0)
            row.append("%d" % count if count >= wanted else "%d<%d" % (count, wanted))
            if count < wanted:
                short.append("%s has %d %s, planned %d" % (group, count, kind, wanted))
        group_open = sum(1 for pin in open_pins if SPARE.match(pin).group(1) == group)
        row += [str(found[group]["ties"]), str(found[group]["reset gates"]), str(pins[group]), str(group_open)]
        rows.append(row)
    rows.append(["all"] + [str(sum(found[group][kind] for group in groups)) for kind in kinds] +
                [str(sum(found[group][key] for group in groups)) for key in ("ties", "reset gates")] +
                [str(sum(pins.values())), str(len(open_pins))])
    widths = [max(len(row[index]) for row in [header] + rows) for index in range(len(header))]
    for row in [header] + rows:
        print("  ".join(value.ljust(width) if index == 0 else value.rjust(width)
                        for index, (value, width) in enumerate(zip(row, widths))))

    faults = short + ["%s has no M2 access" % pin for pin in open_pins]
    if strangers:
        print("spare cells of groups that the plan lacks: %s" % " ".join(sorted(strangers)))
    for fault in faults[:20]:
        print("FAIL: %s" % fault)
    if len(faults) > 20:
        print("FAIL: %d more" % (len(faults) - 20))
    if faults:
        return 1
    print("every group holds its planned spares, and every spare pin has M2 access")
    return 0


if __name__ == "__main__":
    sys.exit(main())
