#!/usr/bin/env python3
"""Leave one pin of one instance unconnected in a netlist, in place."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("instance", help="the start of the instance name, without the escape")
    parser.add_argument("pin")
    arguments = parser.parse_args()

    with open(arguments.netlist) as stream:
        text = stream.read()
    name = re.escape(arguments.instance)
    start = re.search(r"\s\\?%s\S*\s*\(" % name, text)
    if start is None:
        sys.exit("no instance %s in %s" % (arguments.instance, arguments.netlist))
    end = text.index(");", start.end())
    pin = re.compile(r"\.%s\(([^()]*)\)" % re.escape(arguments.pin)).search(text, start.end(), end)
    if pin is None:
        sys.exit("%s has no pin %s" % (arguments.instance, arguments.pin))
    print("%s.%s taken off net %s" % (arguments.instance, arguments.pin, pin.group(1).strip()))
    with open(arguments.netlist, "w") as stream:
        stream.write(text[:pin.start(1)] + text[pin.end(1):])


if __name__ == "__main__":
    main()
