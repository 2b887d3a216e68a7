#!/usr/bin/env python3
"""Routing of the metal fix with every other wire held.

The router also moves the wires of nets that it was not asked to route, so the changed nets are routed in a copy
of the layout of their own:

  scratch  writes that copy: the edited layout with only the changed nets in its net list, and every wire and via
           of the other nets as fixed shapes of one special net, which the router must keep clear of.
  splice   puts the changed nets' routing from the routed copy into the edited layout, whose other wires are
           untouched.

Shapes follow the DEF rules for regular wiring: a segment is as wide as its layer's default (or its non-default
rule's, unless tapered) and extends half its width past each end unless its point gives an extension.
"""

import argparse
import re
import sys

TOKEN = re.compile(r"\(|\)|[^\s()]+")


def read_lef(paths):
    """Default widths of routing layers and the shapes of fixed vias, in microns."""
    widths = {}
    vias = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for match in re.finditer(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
            body = match.group(2)
            if re.search(r"TYPE ROUTING", body):
                width = re.search(r"^\s*WIDTH ([\d.]+)", body, re.M)
                widths[match.group(1)] = float(width.group(1))
        for match in re.finditer(r"^VIA (\S+).*?\n(.*?)^END \1", text, re.M | re.S):
            shapes = []
            layer = None
            for line in match.group(2).splitlines():
                found = re.match(r"\s*LAYER (\S+)", line)
                if found:
                    layer = found.group(1)
                found = re.match(r"\s*RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", line)
                if found:
                    shapes.append((layer, [float(v) for v in found.groups()]))
            vias[match.group(1)] = shapes
    return widths, vias


def sections(text):
    """Start and end offsets of each DEF section, by its keyword."""
    found = {}
    for match in re.finditer(r"^(VIAS|NONDEFAULTRULES|COMPONENTS|PINS|BLOCKAGES|SPECIALNETS|NETS) \d+ ;", text, re.M):
        end = text.index("\nEND %s" % match.group(1), match.end())
        found[match.group(1)] = (match.start(), end + len("\nEND %s" % match.group(1)))
    return found


def net_entries(body):
    """The entries of a NETS section: name, pin text and routing text."""
    entries = []
    for match in re.finditer(r"^\s+- (\S+)(.*?);\s*$", body, re.M | re.S):
        text = match.group(2)
        routed = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b", text)
        entries.append((match.group(1), text[:routed.start()] if routed else text,
                        text[routed.start():] if routed else ""))
    return entries


def def_vias(text, span, units):
    vias = {}
    if span is None:
        return vias
    for match in re.finditer(r"^\s+- (\S+)(.*?);\s*$", text[span[0]:span[1]], re.M | re.S):
        rects = re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", match.group(2))
        if rects:
            vias[match.group(1)] = [(layer, [int(v) / units for v in values]) for layer, *values in rects]
    return vias


def def_rules(text, span, units):
    rules = {}
    if span is None:
        return rules
    for match in re.finditer(r"^\s+- (\S+)(.*?);\s*$", text[span[0]:span[1]], re.M | re.S):
        rules[match.group(1)] = {layer: int(width) / units
                                 for layer, width in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", match.group(2))}
    return rules


def shapes(routing, rule, widths, vias, units):
    """Rectangles (layer, x1, y1, x2, y2 in database units) and vias ("via", name, layer, x, y) of one net's
    regular wiring."""
    tokens = TOKEN.findall(routing)
    out = []
    index = 0
    layer = None
    taper = False
    point = None

    def width_of(name):
        if rule and not taper and name in rule:
            return rule[name]
        return widths[name]

    def take_point():
        nonlocal index, point
        values = []
        index += 1
        while tokens[index] != ")":
            values.append(tokens[index])
            index += 1
        index += 1
        x = point[0] if values[0] == "*" else int(values[0])
        y = point[1] if values[1] == "*" else int(values[1])
        extension = int(values[2]) if len(values) > 2 else None
        return x, y, extension

    start = None
    while index < len(tokens):
        token = tokens[index]
        if token in ("+", "ROUTED", "FIXED", "COVER", "NEW"):
            if token == "NEW" or token in ("ROUTED", "FIXED", "COVER"):
                index += 1
                layer = tokens[index]
                index += 1
                taper = False
                start = None
                if index < len(tokens) and tokens[index] == "TAPER":
                    taper = True
                    index += 1
                continue
            index += 1
            continue
        if token == "(":
            x, y, extension = take_point()
            half = int(round(width_of(layer) * units / 2))
            ext = half if extension is None else extension
            if start is not None:
                (x1, y1, e1) = start
                if x1 == x:
                    low, high = sorted((y1, y))
                    e_low, e_high = (e1, ext) if y1 < y else (ext, e1)
                    out.append((layer, x - half, low - e_low, x + half, high + e_high))
                elif y1 == y:
                    low, high = sorted((x1, x))
                    e_low, e_high = (e1, ext) if x1 < x else (ext, e1)
                    out.append((layer, low - e_low, y - half, high + e_high, y + half))
                else:
                    raise SystemExit("diagonal wire at %d %d" % (x, y))
            point = (x, y)
            start = (x, y, ext)
            continue
        if token == "RECT":
            values = [int(tokens[index + 2 + i]) for i in range(4)]
            out.append((layer, point[0] + values[0], point[1] + values[1], point[0] + values[2], point[1] + values[3]))
            index += 7
            continue
        if token in ("MASK", "STYLE", "TAPERRULE"):
            raise SystemExit("wiring keyword %s is not handled" % token)
        if token == "VIRTUAL":
            raise SystemExit("virtual wiring is not handled")
        if token not in vias:
            raise SystemExit("unknown via %s" % token)
        # read_def takes cuts only inside vias
        out.append(("via", token, layer, point[0], point[1]))
        index += 1
        # the path goes on from the via on its other metal layer
        metals = [via_layer for via_layer, _ in vias[token] if via_layer in widths and via_layer != layer]
        if metals:
            layer = metals[0]
        start = (point[0], point[1], int(round(width_of(layer) * units / 2)))
    return out


def read_names(path):
    with open(path) as stream:
        return {line.strip() for line in stream if line.strip()}


def scratch(arguments):
    with open(arguments.defin) as stream:
        text = stream.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    spans = sections(text)
    widths, vias = read_lef(arguments.lef)
    vias.update({name: [(layer, [v for v in values]) for layer, values in shapes_list]
                 for name, shapes_list in def_vias(text, spans.get("VIAS"), units).items()})
    rules = def_rules(text, spans.get("NONDEFAULTRULES"), units)
    routed = read_names(arguments.nets)
    start, end = spans["NETS"]
    entries = net_entries(text[start:end])
    names = {name for name, _, _ in entries}
    missing = sorted(routed - names)
    if missing:
        raise SystemExit("nets to route that the layout lacks: %s" % " ".join(missing[:10]))
    kept = []
    held = []
    for name, pins, routing in entries:
        if name in routed:
            if routing:
                raise SystemExit("net %s to route still has wires" % name)
            kept.append("    - %s%s ;" % (name, pins.rstrip()))
            continue
        if routing:
            rule = re.search(r"\+ NONDEFAULTRULE (\S+)", pins)
            held.extend(shapes(routing, rules[rule.group(1)] if rule else None, widths, vias, units))
    nets = "NETS %d ;\n%s\nEND NETS" % (len(kept), "\n".join(kept))
    special_start, special_end = spans["SPECIALNETS"]
    special = text[special_start:special_end]
    count = int(re.match(r"SPECIALNETS (\d+)", special).group(1))
    lines = ["    - mfix_held + USE SIGNAL"]
    lines.extend("      + RECT %s ( %d %d ) ( %d %d )" % shape for shape in held if shape[0] != "via")
    placed = ["%s 0 ( %d %d ) %s" % (layer, x, y, name) for kind, name, layer, x, y in
              (shape for shape in held if shape[0] == "via")]
    if placed:
        lines.append("      + ROUTED " + placed[0])
        lines.extend("      NEW " + text for text in placed[1:])
    lines.append("    ;")
    special = re.sub(r"^SPECIALNETS \d+ ;", "SPECIALNETS %d ;" % (count + 1), special)
    special = special[:special.rindex("END SPECIALNETS")] + "\n".join(lines) + "\nEND SPECIALNETS"
    # the held shapes stand where the other nets' entries stood
    pieces = sorted([(special_start, special_end, special), (start, end, nets)])
    out = []
    position = 0
    for piece_start, piece_end, piece in pieces:
        out.append(text[position:piece_start])
        out.append(piece)
        position = piece_end
    out.append(text[position:])
    with open(arguments.out, "w") as stream:
        stream.write("".join(out))
    print("scratch: %d nets to route, %d held shapes" % (len(kept), len(held)))
    return 0


def splice(arguments):
    with open(arguments.defin) as stream:
        text = stream.read()
    with open(arguments.routed) as stream:
        routed_text = stream.read()
    routed = read_names(arguments.nets)
    span = sections(routed_text)["NETS"]
    wiring = {name: routing for name, _, routing in net_entries(routed_text[span[0]:span[1]]) if name in routed}
    unrouted = sorted(name for name in routed if not wiring.get(name, "").strip())
    start, end = sections(text)["NETS"]
    body = text[start:end]
    out = []
    position = 0
    spliced = 0
    for match in re.finditer(r"^(\s+- (\S+))(.*?)(;\s*)$", body, re.M | re.S):
        name = match.group(2)
        if name not in routed:
            continue
        if re.search(r"\+ ROUTED\b", match.group(3)):
            raise SystemExit("net %s already has wires" % name)
        out.append(body[position:match.start()])
        out.append(match.group(1) + match.group(3).rstrip() + "\n      " + wiring.get(name, "").strip() + " ;\n")
        position = match.end()
        spliced += 1
    out.append(body[position:])
    if spliced != len(routed):
        raise SystemExit("%d of %d nets to route found in the layout" % (spliced, len(routed)))
    with open(arguments.out, "w") as stream:
        stream.write(text[:start] + "".join(out) + text[end:])
    print("splice: %d nets, %d without wires (%s)" % (spliced, len(unrouted), " ".join(unrouted)))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("scratch")
    first.add_argument("--def", dest="defin", required=True, help="the edited layout, changed nets unrouted")
    first.add_argument("--nets", required=True, help="the nets to route, one a line")
    first.add_argument("--lef", nargs="+", required=True, help="the technology LEF")
    first.add_argument("--out", required=True)
    second = commands.add_parser("splice")
    second.add_argument("--def", dest="defin", required=True, help="the edited layout, changed nets unrouted")
    second.add_argument("--routed", required=True, help="the routed copy")
    second.add_argument("--nets", required=True)
    second.add_argument("--out", required=True)
    arguments = parser.parse_args()
    return scratch(arguments) if arguments.command == "scratch" else splice(arguments)


if __name__ == "__main__":
    sys.exit(main())
