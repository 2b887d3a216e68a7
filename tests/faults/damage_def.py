#!/usr/bin/env python3
"""Damage a layout's DEF in place, for the faults that the sign-off command plants in a copy of the build."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from scan_chains import Layout, plain  # noqa: E402

STANDARD_CELL = re.compile(r"(\w+)_ASAP7_75t_(L|R|SL)$")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def sections(lines, name):
    start = next(index for index, line in enumerate(lines) if line.startswith(name + " "))
    end = next(index for index, line in enumerate(lines) if line.strip() == "END " + name)
    return start + 1, end


def statements(lines, name):
    """(first, last) line numbers of each statement in a section."""
    start, end = sections(lines, name)
    first = None
    for index in range(start, end):
        if first is None and lines[index].lstrip().startswith("- "):
            first = index
        if first is not None and lines[index].rstrip().endswith(";"):
            yield first, index
            first = None


def turn_macro(lines, arguments):
    for first, _ in statements(lines, "COMPONENTS"):
        words = lines[first].split()
        if words[1] == arguments.instance:
            lines[first] = re.sub(r"\) \S+ ;", ") %s ;" % arguments.orient, lines[first])
            print("%s turned from %s to %s" % (arguments.instance, words[-2], arguments.orient))
            return
    sys.exit("no component %s" % arguments.instance)


def move_pin(lines, arguments):
    die = [int(value) for value in re.findall(r"-?\d+", next(line for line in lines if line.startswith("DIEAREA")))]
    for first, last in statements(lines, "PINS"):
        if lines[first].split()[1] != arguments.pin:
            continue
        text = "".join(lines[first:last + 1])
        box = [int(value) for value in re.search(r"LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
        for index in range(first, last + 1):
            match = re.search(r"(FIXED|PLACED) \( (-?\d+) (-?\d+) \)", lines[index])
            if match and arguments.fault == "east_pin":
                y = int(match.group(3))
                lines[index] = lines[index].replace(match.group(0), "%s ( %d %d )" % (match.group(1), die[2] - box[2], y))
                print("%s moved to the east edge at y = %.3f um" % (arguments.pin, y / 1000))
                return
            if match:
                x = int(match.group(2))
                lines[index] = lines[index].replace(match.group(0), "%s ( %d %d )" % (match.group(1), x, die[3] - box[3]))
                print("%s moved to the north edge at x = %.3f um" % (arguments.pin, x / 1000))
                return
    sys.exit("no placed pin %s" % arguments.pin)


def raise_slvt(lines, arguments):
    """Every second LVT or RVT standard cell becomes SLVT."""
    count = 0
    changed = 0
    for first, _ in statements(lines, "COMPONENTS"):
        words = lines[first].split()
        match = STANDARD_CELL.match(words[2])
        if not match or match.group(1).startswith(PHYSICAL):
            continue
        count += 1
        if match.group(2) != "SL" and count % 2 == 0:
            lines[first] = lines[first].replace(" %s " % words[2], " %s_ASAP7_75t_SL " % match.group(1), 1)
            changed += 1
    print("%d of %d standard cells changed to SLVT" % (changed, count))


def net_edits(lines, moves):
    """Move (component, pin) connections between nets: moves maps the connection to (old net, new net)."""
    removed = {}
    added = {}
    for connection, (old, new) in moves.items():
        removed.setdefault(old, []).append(connection)
        added.setdefault(new, []).append(connection)
    for first, last in statements(lines, "NETS"):
        net = lines[first].split()[1]
        if net not in removed and net not in added:
            continue
        text = "".join(lines[first:last + 1])
        for component, pin in removed.get(net, []):
            pattern = r" \( %s %s \)" % (re.escape(component), re.escape(pin))
            if not re.search(pattern, text):
                sys.exit("net %s has no connection %s %s" % (net, component, pin))
            text = re.sub(pattern, "", text, count=1)
        for component, pin in added.get(net, []):
            text = text.replace(" - %s " % net, " - %s ( %s %s ) " % (net, component, pin), 1)
        lines[first:last + 1] = [text] + [""] * (last - first)


def cross_chain(lines, path):
    """One flop of the first axi_clk chain is moved into the middle of the first clk chain."""
    layout = Layout(path)
    chains = {}
    for index in range(16):
        flops = [flop for flop, _ in layout.trace(index)[0]]
        chains.setdefault(layout.clock(flops[0]), (index, flops))
    into, host = chains["clk"]
    source, guest = chains["axi_clk"]
    before, after = host[len(host) // 2], host[len(host) // 2 + 1]
    moved, following = guest[len(guest) // 2], guest[len(guest) // 2 + 1]
    moves = {
        (moved, "SI"): (layout.pin_net[(moved, "SI")], layout.pin_net[(after, "SI")]),
        (after, "SI"): (layout.pin_net[(after, "SI")], layout.pin_net[(moved, "QN")]),
        (following, "SI"): (layout.pin_net[(following, "SI")], layout.pin_net[(moved, "SI")]),
    }
    net_edits(lines, moves)
    print("%s of chain %d (axi_clk) moved into chain %d (clk) after %s" % (plain(moved), source, into, plain(before)))


def clock_tree(layout, port):
    """Buffers and inverters of a clock's tree, and the sinks that each one drives."""
    buffers = {}
    pending = [layout.pin_net[("PIN", port)]]
    while pending:
        net = pending.pop()
        for component, pin in layout.nets[net]:
            if component == "PIN":
                continue
            master = layout.masters[component]
            if re.match(r"(BUF|INV|HB)", master) and pin == "A":
                output = layout.pin_net.get((component, "Y"))
                buffers[component] = [entry for entry in layout.nets.get(output, []) if entry[0] != component]
                pending.append(output)
            elif master.startswith("ICG") and pin == "CLK":
                pending.append(layout.pin_net[(component, "GCLK")])
    return buffers


def tree_flavour(lines, path, flavour, ports):
    """Every buffer of the clock trees from these ports changes threshold flavour, which keeps its pins and wires."""
    layout = Layout(path)
    buffers = {}
    for port in ports:
        buffers.update(clock_tree(layout, port))
    changed = 0
    for first, _ in statements(lines, "COMPONENTS"):
        words = lines[first].split()
        match = STANDARD_CELL.match(words[2])
        if words[1] in buffers and match and match.group(2) != flavour:
            lines[first] = lines[first].replace(" %s " % words[2], " %s_ASAP7_75t_%s " % (match.group(1), flavour), 1)
            changed += 1
    print("%d of the %d buffers of the %s trees changed to flavour %s" % (changed, len(buffers), " and ".join(ports), flavour))


def via_off_pin(lines, arguments):
    """Moves the first V1 via of a net's wiring by half an M1 pitch, off the pin that it lands on."""
    start, end = sections(lines, "NETS")
    inside = False
    for index in range(start, end):
        if lines[index].lstrip().startswith("- "):
            inside = lines[index].split()[1] == arguments.net
        if not inside:
            continue
        match = re.search(r"M1 \( (-?\d+) (-?\d+) \) VIA12", lines[index])
        if match:
            x = int(match.group(1))
            lines[index] = lines[index].replace(match.group(0), "M1 ( %d %s ) VIA12" % (x + 18, match.group(2)))
            print("a V1 via of %s moved from x = %.3f to %.3f um" % (arguments.net, x / 1000, (x + 18) / 1000))
            return
    sys.exit("no V1 via on net %s" % arguments.net)


def remove_stub(lines, arguments):
    """Takes the wiring off one spare output's stub: the named net, or the first net of one spare pin with wires."""
    for first, last in statements(lines, "NETS"):
        text = "".join(lines[first:last + 1])
        name = text.split()[1]
        pins = re.findall(r"\( (\S+) \S+ \)", text.split("+")[0])
        if arguments.net is not None and name != arguments.net:
            continue
        if arguments.net is None and (len(pins) != 1 or not pins[0].startswith("spare_") or "+ ROUTED" not in text):
            continue
        routed = text.find("+ ROUTED")
        if routed < 0:
            sys.exit("net %s has no wiring" % name)
        lines[first:last + 1] = [text[:routed].rstrip() + " ;\n"] + [""] * (last - first)
        print("the stub of %s taken off" % name)
        return
    sys.exit("no stub net %s" % (arguments.net or "on a spare output"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    faults = parser.add_subparsers(dest="fault", required=True)
    turn = faults.add_parser("turn_macro", help="give a macro another orientation")
    turn.add_argument("instance")
    turn.add_argument("orient", help="DEF orientation, such as S or FN")
    pin = faults.add_parser("north_pin", help="move a pin to the north edge")
    pin.add_argument("pin")
    east = faults.add_parser("east_pin", help="move a pin to the east edge")
    east.add_argument("pin")
    faults.add_parser("slvt", help="make every second standard cell SLVT")
    faults.add_parser("cross_chain", help="move an axi_clk flop into a clk chain")
    tree = faults.add_parser("tree_flavour", help="change the threshold flavour of clock trees")
    tree.add_argument("flavour", choices=["L", "R", "SL"])
    tree.add_argument("ports", nargs="+")
    via = faults.add_parser("via_off_pin", help="move a V1 via of a net off its pin")
    via.add_argument("net")
    stub = faults.add_parser("remove_stub", help="take the wiring off the stub of a spare output")
    stub.add_argument("net", nargs="?", help="the stub's net; the first one found by default")
    arguments = parser.parse_args()

    with open(arguments.def_file) as stream:
        lines = stream.readlines()
    if arguments.fault == "turn_macro":
        turn_macro(lines, arguments)
    elif arguments.fault in ("north_pin", "east_pin"):
        move_pin(lines, arguments)
    elif arguments.fault == "slvt":
        raise_slvt(lines, arguments)
    elif arguments.fault == "via_off_pin":
        via_off_pin(lines, arguments)
    elif arguments.fault == "remove_stub":
        remove_stub(lines, arguments)
    elif arguments.fault == "cross_chain":
        cross_chain(lines, arguments.def_file)
    else:
        tree_flavour(lines, arguments.def_file, arguments.flavour, arguments.ports)
    with open(arguments.def_file, "w") as stream:
        stream.writelines(lines)


if __name__ == "__main__":
    main()
