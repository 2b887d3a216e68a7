#!/usr/bin/env python3
"""Hold the placed design and the flow's settings to the floorplan and scan targets."""

import argparse
import fnmatch
import glob
import os
import re
import sys
from collections import defaultdict

ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
GROUPS = ["utilization", "outline", "keepouts", "pins", "macros", "chains", "layers"]


def read_settings(path):
    """Read the `set name value` lines of the flow's settings; brace lists become Python lists."""
    text = open(path).read()
    settings = {}
    for match in re.finditer(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)", text, re.M):
        name, value = match.groups()
        if value.startswith("{"):
            settings[name] = value[1:-1].split()
        else:
            settings[name] = value
    return settings


def read_lefs(paths):
    """Size, class and pin directions of every macro in the LEF files."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif name is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = "INPUT"
            elif words[0] == "DIRECTION" and pin is not None:
                masters[name]["pins"][pin] = words[1]
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


class Def:
    """The parts of a DEF file that the checks need."""

    def __init__(self, path):
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.tracks = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.net_layers = set()
        tokens = open(path).read().split()
        position = 0
        section = None
        statement = []
        while position < len(tokens):
            token = tokens[position]
            position += 1
            if section is None:
                if token == "END" and not statement:
                    position += 1
                    continue
                if token in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "VIAS", "NONDEFAULTRULES",
                             "PROPERTYDEFINITIONS", "REGIONS", "GROUPS"):
                    section = token
                    while tokens[position] != ";":
                        position += 1
                    position += 1
                    continue
                statement.append(token)
                if token == ";":
                    self.top_statement(statement)
                    statement = []
                continue
            if token == "END" and tokens[position] == section:
                position += 1
                section = None
                statement = []
                continue
            statement.append(token)
            if token == ";":
                if section == "COMPONENTS":
                    self.component(statement)
                elif section == "PINS":
                    self.pin(statement)
                elif section == "NETS":
                    self.net(statement)
                statement = []

    def top_statement(self, words):
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            self.units = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
            xs, ys = numbers[0::2], numbers[1::2]
            self.die = (min(xs) / self.units, min(ys) / self.units, max(xs) / self.units, max(ys) / self.units)
        elif words[0] == "ROW":
            x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
            self.rows.append((x / self.units, y / self.units, (x + count * step) / self.units))
        elif words[0] == "TRACKS":
            self.tracks.append(words[words.index("LAYER") + 1])

    def component(self, words):
        name, master = words[1], words[2]
        location = None
        orient = "N"
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                location = (float(words[index + 2]) / self.units, float(words[index + 3]) / self.units)
                orient = words[index + 5]
        self.components[name] = {"master": master, "location": location, "orient": orient}

    def pin(self, words):
        name = words[1]
        entry = {"layer": None, "rect": None, "location": None, "direction": None}
        for index, word in enumerate(words):
            if word == "LAYER":
                entry["layer"] = words[index + 1]
                numbers = [float(words[index + k]) for k in (3, 4, 7, 8)]
                entry["rect"] = [value / self.units for value in numbers]
            elif word in ("PLACED", "FIXED", "COVER"):
                entry["location"] = (float(words[index + 2]) / self.units, float(words[index + 3]) / self.units)
            elif word == "DIRECTION":
                entry["direction"] = words[index + 1]
        self.pins[name] = entry

    def net(self, words):
        name = words[1]
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        self.nets[name] = connections
        routing = False
        for position, word in enumerate(words[index:]):
            if word in ("ROUTED", "FIXED", "COVER", "NEW"):
                routing = True
                self.net_layers.add(words[index + position + 1])
            elif word == "+" and routing:
                routing = False


class Checker:
    def __init__(self, settings, masters):
        self.settings = settings
        self.masters = masters
        self.failures = 0

    def result(self, group, passed, message):
        print("%-11s %s  %s" % (group, "pass" if passed else "FAIL", message))
        if not passed:
            self.failures += 1

    def is_macro(self, master):
        return self.masters[master]["class"].startswith("BLOCK")

    def area(self, master):
        width, height = self.masters[master]["size"]
        return width * height

    def box(self, component):
        width, height = self.masters[component["master"]]["size"]
        if component["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        x, y = component["location"]
        return (x, y, x + width, y + height)

    @staticmethod
    def core(design):
        return (min(row[0] for row in design.rows), min(row[1] for row in design.rows),
                max(row[2] for row in design.rows), max(row[1] for row in design.rows) + 0.27)

    def utilization(self, design, with_swap):
        """Cells (scan flops and clock gates in, taps and fill out) plus macros, over the core."""
        total = 0.0
        for component in design.components.values():
            master = component["master"]
            kind = self.masters[master]["class"]
            if kind.startswith("CORE WELLTAP") or kind.startswith("CORE SPACER") or kind.startswith("ENDCAP"):
                continue
            if master.startswith(("FILLER", "DECAP")):
                continue
            total += self.area(master)
            if with_swap and master.startswith("DFFHQN"):
                total += self.area(master.replace("DFFHQN", "SDFH", 1)) - self.area(master)
        left, bottom, right, top = self.core(design)
        return total / ((right - left) * (top - bottom))

    def check_utilization(self, floorplan, placed):
        target = float(self.settings["target_utilization"])
        if floorplan is not None and "fixed_core_height" in self.settings:
            height = float(self.settings["fixed_core_height"])
            left, bottom, right, top = self.core(floorplan)
            self.result("utilization", abs((top - bottom) - height) < 1e-3,
                        "core %.2f um high as set, %.2f%% at the floorplan" % (top - bottom, 100 * self.utilization(floorplan, True)))
        elif floorplan is not None:
            value = self.utilization(floorplan, True)
            self.result("utilization", abs(value - target) <= 0.01,
                        "%.2f%% at the floorplan, target %.0f%% within a point" % (100 * value, 100 * target))
        value = self.utilization(placed, False)
        self.result("utilization", True, "%.2f%% after placement" % (100 * value))

    def check_outline(self, design):
        aspect = float(self.settings["aspect_ratio"])
        left, bottom, right, top = self.core(design)
        core_ratio = (right - left) / (top - bottom)
        self.result("outline", abs(core_ratio / aspect - 1) < 0.005,
                    "core %.2f x %.2f um, ratio %.3f" % (right - left, top - bottom, core_ratio))
        die_left, die_bottom, die_right, die_top = design.die
        die_ratio = (die_right - die_left) / (die_top - die_bottom)
        self.result("outline", abs(die_ratio / aspect - 1) < 0.005,
                    "die %.2f x %.2f um, ratio %.3f" % (die_right - die_left, die_top - die_bottom, die_ratio))

    def check_keepouts(self, design):
        halo = float(self.settings["macro_halo"])
        macros = {name: self.box(c) for name, c in design.components.items() if self.is_macro(c["master"])}
        left, bottom, right, top = self.core(design)
        inside = all(box[0] >= left - 1e-6 and box[1] >= bottom - 1e-6 and box[2] <= right + 1e-6 and box[3] <= top + 1e-6
                     for box in macros.values())
        self.result("keepouts", inside, "%d memories inside the core" % len(macros))
        overlaps = [(a, b) for a in macros for b in macros if a < b and
                    macros[a][0] < macros[b][2] and macros[b][0] < macros[a][2] and
                    macros[a][1] < macros[b][3] and macros[b][1] < macros[a][3]]
        self.result("keepouts", not overlaps, "memories overlap: %s" % overlaps if overlaps else "no memories overlap")
        intruders = []
        for name, component in design.components.items():
            if self.is_macro(component["master"]) or component["location"] is None:
                continue
            x0, y0, x1, y1 = self.box(component)
            for macro, box in macros.items():
                if x0 < box[2] + halo - 1e-6 and box[0] - halo + 1e-6 < x1 and \
                        y0 < box[3] + halo - 1e-6 and box[1] - halo + 1e-6 < y1:
                    intruders.append("%s in the halo of %s" % (name, macro))
        self.result("keepouts", not intruders,
                    "%d cells inside the %.1f um halos%s" % (len(intruders), halo,
                                                              ": " + ", ".join(intruders[:5]) if intruders else ""))

    def check_pins(self, design):
        left, bottom, right, top = design.die
        edges = {"west": self.settings.get("pins_west", []), "east": self.settings.get("pins_east", []),
                 "south": self.settings.get("pins_south", []), "north": self.settings.get("pins_north", [])}
        wrong = []
        heights = defaultdict(list)
        places = defaultdict(list)
        for name, pin in design.pins.items():
            if pin["direction"] is None or name in ("VDD", "VSS") or pin["location"] is None:
                continue
            x, y = pin["location"]
            rect = pin["rect"]
            x0, y0, x1, y1 = x + rect[0], y + rect[1], x + rect[2], y + rect[3]
            distances = {"west": x0 - left, "east": right - x1, "south": y0 - bottom, "north": top - y1}
            edge = min(distances, key=distances.get)
            planned = [side for side, patterns in edges.items()
                       if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
            if planned[:1] != [edge]:
                wrong.append("%s on the %s edge, planned %s" % (name, edge, planned[0] if planned else "nowhere"))
            along = x if edge in ("south", "north") else y
            places[edge].append((along, name))
            port = re.match(r"(csi\d)_", name)
            if port:
                heights[port.group(1)].append((edge, along))
        self.result("pins", not wrong, "%d pins off their planned edge%s" % (len(wrong), ": " + "; ".join(wrong[:5]) if wrong else ""))
        if heights:
            # camera ports run north to south on a side edge, and west to east on the south or north edge
            across = all(edge in ("south", "north") for entries in heights.values() for edge, _ in entries)
            sign = 1 if across else -1
            order = sorted(heights, key=lambda port: sign * sum(along for _, along in heights[port]) / len(heights[port]))
            self.result("pins", order == sorted(heights), "csi ports %s: %s" % ("west to east" if across else "north to south",
                                                                                " ".join(order)))
            if across:
                # each camera port within its own quarter of the core, below its buffer column
                left, _, right, _ = self.core(design)
                quarter = (right - left) / 4
                strays = ["%s outside %.1f to %.1f um" % (port, left + index * quarter, left + (index + 1) * quarter)
                          for index, port in enumerate(sorted(heights))
                          if any(not left + index * quarter <= along <= left + (index + 1) * quarter
                                 for _, along in heights[port])]
                self.result("pins", not strays, "csi ports in their quarters%s" % (": " + "; ".join(strays) if strays else ""))
        broken = []
        for edge, entries in places.items():
            names = [name for _, name in sorted(entries)]
            buses = defaultdict(list)
            for position, name in enumerate(names):
                bit = re.fullmatch(r"(.+)\[(\d+)\]", name)
                if bit:
                    buses[bit.group(1)].append((position, int(bit.group(2))))
            for bus, bits in buses.items():
                positions = [position for position, _ in bits]
                values = [value for _, value in bits]
                if max(positions) - min(positions) + 1 != len(bits):
                    broken.append("%s is split on the %s edge" % (bus, edge))
                elif values not in (sorted(values), sorted(values, reverse=True)):
                    broken.append("%s is out of bit order on the %s edge" % (bus, edge))
        text = "%d buses split or out of order%s" % (len(broken), ": " + "; ".join(broken[:5]) if broken else "")
        # the released levels' pins interleave their buses bit by bit, and only a plan that sets bus_pins_in_order
        # is held to it
        if self.settings.get("bus_pins_in_order") == "1":
            self.result("pins", not broken, text)
        else:
            print("%-11s note  %s, not required by this plan" % ("pins", text))

    def check_macros(self, design):
        plan = self.settings["macro_orientations"]
        wrong = []
        count = 0
        for name, component in design.components.items():
            if not self.is_macro(component["master"]):
                continue
            count += 1
            planned = next((plan[i + 1] for i in range(0, len(plan), 2) if plan[i] in name.replace("\\", "")), None)
            actual = ORIENTATIONS.get(component["orient"], component["orient"])
            if planned != actual:
                wrong.append("%s is %s, planned %s" % (name, actual, planned))
        self.result("macros", count == 12 and not wrong,
                    "%d memories, %d off their planned orientation%s" % (count, len(wrong), ": " + "; ".join(wrong) if wrong else ""))

    def check_chains(self, design):
        pin_net = {}
        for net, connections in design.nets.items():
            for connection in connections:
                pin_net[connection] = net
        outputs = {}
        for net, connections in design.nets.items():
            for component, pin in connections:
                if component == "PIN":
                    if design.pins.get(pin, {}).get("direction") == "INPUT":
                        outputs[net] = ("PIN", pin)
                elif self.masters[design.components[component]["master"]]["pins"].get(pin) == "OUTPUT":
                    outputs[net] = (component, pin)

        def single_input(master):
            pins = self.masters[master]["pins"]
            inputs = [p for p, d in pins.items() if d == "INPUT"]
            output = [p for p, d in pins.items() if d == "OUTPUT"]
            return inputs[0] if len(inputs) == 1 and len(output) == 1 else None

        def domain(flop):
            net = pin_net.get((flop, "CLK"))
            for _ in range(64):
                if net is None or net not in outputs:
                    return None
                component, pin = outputs[net]
                if component == "PIN":
                    return pin
                master = design.components[component]["master"]
                if "CLK" in self.masters[master]["pins"]:
                    net = pin_net.get((component, "CLK"))
                elif single_input(master):
                    net = pin_net.get((component, single_input(master)))
                else:
                    return None
            return None

        def next_stage(net):
            """Scan inputs and ports reached from a net through buffers and inverters."""
            found = []
            pending = [net]
            visited = set()
            while pending:
                current = pending.pop()
                if current in visited:
                    continue
                visited.add(current)
                for component, pin in design.nets.get(current, []):
                    if component == "PIN":
                        if pin.startswith("scan_out"):
                            found.append(("PIN", pin))
                        continue
                    master = design.components[component]["master"]
                    if master.startswith("SDFH") and pin == "SI":
                        found.append((component, pin))
                    elif pin == single_input(master):
                        output = [p for p, d in self.masters[master]["pins"].items() if d == "OUTPUT"][0]
                        if (component, output) in pin_net:
                            pending.append(pin_net[(component, output)])
            return found

        flops = [name for name, c in design.components.items() if c["master"].startswith("SDFH")]
        others = [name for name, c in design.components.items() if re.match(r"(DFF|DHL|DLL|SDFL)", c["master"])]
        self.result("chains", not others, "%d flops without scan" % len(others))
        chained = {}
        lengths = []
        problems = []
        count = int(self.settings["scan_chains"])
        for index in range(count):
            head = "scan_in[%d]" % index
            net = pin_net.get(("PIN", head))
            chain = []
            while net is not None:
                found = next_stage(net)
                flops_found = [entry for entry in found if entry[0] != "PIN"]
                ends = [entry for entry in found if entry[0] == "PIN"]
                if len(flops_found) == 1 and not ends:
                    flop = flops_found[0][0]
                    if flop in chained or flop in chain:
                        problems.append("chain %d loops back through %s" % (index, flop))
                        break
                    chain.append(flop)
                    net = pin_net.get((flop, "QN"))
                elif ends == [("PIN", "scan_out[%d]" % index)] and not flops_found:
                    break
                else:
                    problems.append("chain %d breaks after %d flops (%s)" % (index, len(chain), found[:3]))
                    break
            else:
                problems.append("chain %d has no scan input" % index)
            for flop in chain:
                chained[flop] = index
            clocks = {domain(flop) for flop in chain}
            if len(clocks) != 1:
                problems.append("chain %d spans clocks %s" % (index, sorted(str(c) for c in clocks)))
            lengths.append(len(chain))
            print("%-11s       chain %2d: %5d flops on %s" % ("chains", index, len(chain), "/".join(sorted(str(c) for c in clocks))))
        self.result("chains", not problems, "%d chains%s" % (count, ": " + "; ".join(problems[:5]) if problems else " traced from scan_in to scan_out"))
        loose = [flop for flop in flops if flop not in chained and domain(flop) is not None]
        spares = [flop for flop in flops if flop not in chained and domain(flop) is None]
        self.result("chains", not loose, "%d clocked scan flops outside the chains, %d unclocked spares" % (len(loose), len(spares)))
        if lengths and min(lengths) > 0:
            mean = sum(lengths) / len(lengths)
            spread = max(max(lengths) - mean, mean - min(lengths)) / mean
            limit = float(self.settings["scan_balance"])
            self.result("chains", spread <= limit, "lengths %d to %d, at most %.1f%% from the mean of %.1f (limit %.0f%%)" %
                        (min(lengths), max(lengths), 100 * spread, mean, 100 * limit))

    def check_layers(self, design):
        top = int(self.settings["top_signal_layer"].lstrip("M"))
        signal_top = int(self.settings["signal_layers"].split("-")[1].lstrip("M"))
        self.result("layers", signal_top <= top, "signal routing up to %s" % self.settings["signal_layers"])

        def above(layers):
            return sorted({layer for layer in layers if re.fullmatch(r"M\d+", layer) and int(layer[1:]) > top})

        pins = above(pin["layer"] for name, pin in design.pins.items() if name not in ("VDD", "VSS") and pin["layer"])
        self.result("layers", not pins, "signal pins above %s: %s" % (self.settings["top_signal_layer"], pins or "none"))
        tracks = above(design.tracks)
        self.result("layers", not tracks, "tracks above %s: %s" % (self.settings["top_signal_layer"], tracks or "none"))
        wires = above(design.net_layers)
        self.result("layers", not wires, "signal wires above %s: %s" % (self.settings["top_signal_layer"], wires or "none"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    build = os.path.join("build", "camera_bridge")
    parser.add_argument("--settings", action="append",
                        help="flow settings, later files overriding earlier ones (default flow/settings.tcl)")
    parser.add_argument("placed", nargs="?", default=os.path.join(build, "6_place.def"),
                        help="placed DEF (default %(default)s)")
    parser.add_argument("--floorplan", help="floorplan DEF (default: 1_floorplan.def beside the placed one)")
    parser.add_argument("--platform", default=os.environ.get(
        "PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")))
    parser.add_argument("--only", default=",".join(GROUPS), help="comma-separated groups: " + ", ".join(GROUPS))
    arguments = parser.parse_args()

    if arguments.floorplan is None:
        arguments.floorplan = os.path.join(os.path.dirname(arguments.placed), "1_floorplan.def")
    groups = arguments.only.split(",")
    unknown = [group for group in groups if group not in GROUPS]
    if unknown:
        parser.error("unknown groups %s" % unknown)
    settings = {}
    for path in arguments.settings or [os.path.join("flow", "settings.tcl")]:
        settings.update(read_settings(path))
    masters = read_lefs(sorted(glob.glob(os.path.join(arguments.platform, "lef", "asap7sc7p5t_28_*_1x_*.lef"))) +
                        [os.path.join(arguments.platform, "lef", master + ".lef") for master in settings["macro_masters"]])
    checker = Checker(settings, masters)
    placed = Def(arguments.placed)
    floorplan = None
    if "utilization" in groups and os.path.exists(arguments.floorplan):
        floorplan = Def(arguments.floorplan)
    elif "utilization" in groups:
        checker.result("utilization", False, "no floorplan at %s" % arguments.floorplan)

    for group in groups:
        if group == "utilization":
            checker.check_utilization(floorplan, placed)
        else:
            getattr(checker, "check_" + group)(placed)

    print("%d checks failed" % checker.failures if checker.failures else "all checks passed")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
