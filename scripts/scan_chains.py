#!/usr/bin/env python3
"""Trace the scan chains of a layout's DEF for the scan shift testbench."""

import argparse
import re
import sys

BUFFER = re.compile(r"(BUF|HB|INV)")
INVERTER = re.compile(r"INV")
SCAN_FLOP = re.compile(r"SDFH")


def read_def(path):
    """Masters of the components and the connections of every net."""
    masters = {}
    nets = {}
    section = None
    statement = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                statement = []
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if section == "COMPONENTS":
                masters[statement[1]] = statement[2]
            else:
                connections = []
                position = 2
                while position + 3 < len(statement) and statement[position] == "(":
                    connections.append((statement[position + 1], statement[position + 2]))
                    position += 4
                nets[statement[1]] = connections
            statement = []
    return masters, nets


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def verilog_name(name):
    name = plain(name)
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


class Layout:
    def __init__(self, path):
        self.masters, self.nets = read_def(path)
        self.pin_net = {}
        for net, connections in self.nets.items():
            for connection in connections:
                self.pin_net[connection] = net

    def next_stages(self, net):
        """Scan inputs and ports reached from a net through buffers and inverters, with the inverters passed."""
        found = []
        pending = [(net, 0)]
        visited = set()
        while pending:
            current, inversions = pending.pop()
            if current in visited:
                continue
            visited.add(current)
            for component, pin in self.nets.get(current, []):
                if component == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("PIN", pin, inversions))
                    continue
                master = self.masters[component]
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append((component, pin, inversions))
                elif BUFFER.match(master) and pin == "A" and (component, "Y") in self.pin_net:
                    step = 1 if INVERTER.match(master) else 0
                    pending.append((self.pin_net[(component, "Y")], inversions + step))
        return found

    def clock(self, flop):
        """The clock port that drives a flop, through buffers, inverters and clock gates."""
        net = self.pin_net.get((flop, "CLK"))
        for _ in range(100):
            if net is None:
                return None
            driver = None
            for component, pin in self.nets[net]:
                if component == "PIN":
                    return pin
                master = self.masters[component]
                if BUFFER.match(master) and pin == "Y":
                    driver = (component, "A")
                elif master.startswith("ICG") and pin == "GCLK":
                    driver = (component, "CLK")
            if driver is None:
                return None
            net = self.pin_net.get(driver)
        return None

    def trace(self, index):
        """Flops of one chain in shift order, each with the inversions from the scan input to its output."""
        net = self.pin_net.get(("PIN", "scan_in[%d]" % index))
        if net is None:
            raise ValueError("scan_in[%d] is not connected" % index)
        flops = []
        seen = set()
        inversions = 0
        while True:
            found = self.next_stages(net)
            if len(found) != 1:
                raise ValueError("chain %d has %d successors after %d flops: %s" %
                                 (index, len(found), len(flops), [plain(entry[0] + " " + entry[1]) for entry in found[:4]]))
            component, pin, passed = found[0]
            inversions += passed
            if component == "PIN":
                if pin != "scan_out[%d]" % index:
                    raise ValueError("chain %d ends at %s" % (index, pin))
                return flops, inversions
            if component in seen:
                raise ValueError("chain %d loops back to %s" % (index, plain(component)))
            seen.add(component)
            inversions += 1
            flops.append((component, inversions))
            net = self.pin_net.get((component, "QN"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--out", required=True, help="chain list for the testbench")
    parser.add_argument("--taps", required=True, help="include file that names each flop's output")
    arguments = parser.parse_args()

    layout = Layout(arguments.def_file)
    chains = []
    problems = []
    for index in range(arguments.chains):
        try:
            flops, inversions = layout.trace(index)
        except ValueError as error:
            problems.append(str(error))
            continue
        clocks = sorted({str(layout.clock(flop)) for flop, _ in flops})
        if len(clocks) != 1:
            problems.append("chain %d is clocked by %s" % (index, " and ".join(clocks)))
        chains.append((index, "/".join(clocks), flops, inversions))

    chained = {flop for chain in chains for flop, _ in chain[2]}
    loose = [name for name, master in layout.masters.items() if SCAN_FLOP.match(master) and name not in chained]
    if loose:
        problems.append("%d scan flops in no chain, such as %s" % (len(loose), plain(loose[0])))
    for problem in problems:
        print("error: " + problem, file=sys.stderr)
    if problems:
        sys.exit(1)

    with open(arguments.out, "w") as out:
        for index, clock, flops, inversions in chains:
            out.write("chain %d %s %d %d\n" % (index, clock, len(flops), inversions))
            for position, (flop, flop_inversions) in enumerate(flops):
                out.write("flop %d %d %d %s\n" % (index, position, flop_inversions, plain(flop)))

    longest = max(len(chain[2]) for chain in chains)
    with open(arguments.taps, "w") as taps:
        taps.write("localparam int TAP_CHAINS = %d;\n" % arguments.chains)
        taps.write("localparam int TAP_LENGTH = %d;\n\n" % longest)
        taps.write("wire [TAP_LENGTH-1:0] tap [TAP_CHAINS];\n\n")
        for index, clock, flops, inversions in chains:
            for position, (flop, _) in enumerate(flops):
                taps.write("assign tap[%d][%d] = dut.%s.QN;\n" % (index, position, verilog_name(flop)))

    for index, clock, flops, inversions in chains:
        print("chain %2d  %-7s  %5d flops  %5d inversions" % (index, clock, len(flops), inversions))


if __name__ == "__main__":
    main()
