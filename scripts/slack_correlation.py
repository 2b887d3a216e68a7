"""Compares the flow's endpoint slacks after routing with the sign-off timing, by endpoint class."""

import argparse
import collections
import re
import sys

CLASSES = ["register data (D)", "scan inputs (SI)", "SRAM inputs", "clock gate enables", "output ports"]
# endpoints this close to the worst slack of their check are the ones that a margin protects, in ps
NEAR = {"max": 100.0, "min": 30.0}
LIMIT = 3.0


def read_masters(path):
    masters = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if inside and match:
                masters[match.group(1).replace("\\", "")] = match.group(2)
    if not masters:
        sys.exit(f"{path}: no components")
    return masters


def read_slacks(path, kind):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit(f"{path}:{number}: not a slack line")
            if fields[0] == kind:
                slacks[fields[1]] = float(fields[2])
    if not slacks:
        sys.exit(f"{path}: no {kind} slacks")
    return slacks


def endpoint_class(pin, masters):
    if "/" not in pin:
        return "output ports"
    instance, port = pin.rsplit("/", 1)
    master = masters.get(instance)
    if master is None:
        sys.exit(f"{pin}: no such instance in the layout")
    if master.startswith("fakeram"):
        return "SRAM inputs"
    if master.startswith("ICG"):
        return "clock gate enables"
    if port == "SI":
        return "scan inputs (SI)"
    if port == "D":
        return "register data (D)"
    sys.exit(f"{pin}: endpoint of no known class")


def compare(title, kind, flow, signoff, masters):
    missing = set(signoff) ^ set(flow)
    if missing:
        sys.exit(f"{title}: {len(missing)} endpoints are timed on one side only, such as {sorted(missing)[0]}")
    groups = collections.defaultdict(list)
    for pin in signoff:
        groups[endpoint_class(pin, masters)].append(pin)
    print(title)
    print(f"  {'class':22s} {'endpoints':>9s} {'flow worst':>10s} {'sign-off':>9s} {'at worst':>9s} {'near':>6s} "
          f"{'above':>7s} {'below':>7s} {'within':>7s}")
    for name in CLASSES + ["all"]:
        pins = [pin for pins in groups.values() for pin in pins] if name == "all" else groups.get(name, [])
        if not pins:
            continue
        worst_signoff = min(signoff[pin] for pin in pins)
        worst_flow = min(flow[pin] for pin in pins)
        near = [pin for pin in pins if signoff[pin] < worst_signoff + NEAR[kind] or flow[pin] < worst_flow + NEAR[kind]]
        differences = [flow[pin] - signoff[pin] for pin in near]
        above = max(0.0, max(differences))
        below = min(0.0, min(differences))
        within = abs(worst_flow - worst_signoff) <= LIMIT and above <= LIMIT and below >= -LIMIT
        print(f"  {name:22s} {len(pins):9d} {worst_flow:+10.1f} {worst_signoff:+9.1f} {worst_flow - worst_signoff:+9.1f} "
              f"{len(near):6d} {above:+7.1f} {below:+7.1f} {'yes' if within else 'no':>7s}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the routed layout")
    parser.add_argument("--flow", nargs=2, required=True, metavar=("SS", "FF"),
                        help="the flow's endpoint slacks at SS and FF (scripts/endpoint_slacks.tcl)")
    parser.add_argument("--signoff", nargs=2, required=True, metavar=("SS", "FF"),
                        help="the same on the sign-off command's parasitics, one corner at a time")
    arguments = parser.parse_args()

    masters = read_masters(arguments.def_file)
    print(f"flow minus sign-off in ps. near: endpoints within {NEAR['max']:.0f} ps (setup) or {NEAR['min']:.0f} ps "
          f"(hold) of the worst of their class on either side; above and below: the largest differences among them, "
          f"the flow reading more slack and less; within: all three inside {LIMIT:.0f} ps")
    compare("setup at SS", "max", read_slacks(arguments.flow[0], "max"), read_slacks(arguments.signoff[0], "max"),
            masters)
    compare("hold at FF", "min", read_slacks(arguments.flow[1], "min"), read_slacks(arguments.signoff[1], "min"),
            masters)


if __name__ == "__main__":
    main()
