#!/usr/bin/env python3
"""Write a copy of a netlist with one scan link opened or two scan flops exchanged, to show that the scan shift
testbench fails on it."""

import argparse
import re
import sys


def read_chains(path):
    chains = {}
    for line in open(path):
        words = line.split()
        if words and words[0] == "flop":
            chains.setdefault(int(words[1]), []).append(words[4])
    return chains


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def scan_input(text, flop):
    """Span of the net name on the flop's SI pin."""
    start = re.search(re.escape(" " + verilog_name(flop)) + r"\s*\(", text)
    if start is None:
        raise ValueError("no instance %s in the netlist" % flop)
    end = text.index(");", start.end())
    pin = re.compile(r"\.SI\(([^()]*)\)").search(text, start.end(), end)
    if pin is None:
        raise ValueError("%s has no SI connection" % flop)
    return pin.span(1)


def replace(text, edits):
    """Apply (span, new text) edits, the last in the file first."""
    for (start, end), new in sorted(edits, reverse=True):
        text = text[:start] + new + text[end:]
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("chains", help="chain list written by scripts/scan_chains.py")
    parser.add_argument("out")
    parser.add_argument("--chain", type=int, required=True)
    change = parser.add_mutually_exclusive_group(required=True)
    change.add_argument("--open", type=int, metavar="POSITION", help="leave this flop's scan input unconnected")
    change.add_argument("--swap", type=int, nargs=2, metavar="POSITION", help="exchange two flops of the chain")
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    flops = read_chains(arguments.chains)[arguments.chain]

    if arguments.open is not None:
        flop = flops[arguments.open]
        edits = [(scan_input(text, flop), "")]
        print("chain %d: %s (position %d) has its scan input open" % (arguments.chain, flop, arguments.open))
    else:
        first, second = sorted(arguments.swap)
        if second - first < 2 or second + 1 >= len(flops):
            sys.exit("the two positions must be apart and the second must not be the chain's last")
        # each flop takes the other's scan input, and the successors follow
        pairs = [(flops[first], flops[second]), (flops[first + 1], flops[second + 1])]
        edits = []
        for one, other in pairs:
            one_span = scan_input(text, one)
            other_span = scan_input(text, other)
            edits.append((one_span, text[other_span[0]:other_span[1]]))
            edits.append((other_span, text[one_span[0]:one_span[1]]))
        print("chain %d: %s (position %d) and %s (position %d) exchanged" %
              (arguments.chain, flops[first], first, flops[second], second))

    with open(arguments.out, "w") as out:
        out.write(replace(text, edits))


if __name__ == "__main__":
    main()
