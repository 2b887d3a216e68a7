"""Counts the hold buffers of a layout by what they protect and by the stage that placed them."""

import argparse
import collections
import re
import sys

HOLD = re.compile(r"^hold\d+$")
# the pads that the grade's ECO puts before the data inputs that eg_ready reaches (flow/grade_port_eco.tcl)
CAPTURE_PAD = re.compile(r"^capture_pad_\w+$")
PORT_BUFFER = re.compile(r"^input\d+$")
# A chain of hold buffers takes the first class that fits: it ends on a scan flop's SI pin, it ends on a memory's
# pin, it is fed by an input port (directly or through the port's own buffer), or none of these.
CLASSES = ["scan inputs (SI)", "SRAM inputs", "from input ports", "other functional paths"]


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Instances with their masters, input ports, and each net's pins."""
    masters = {}
    inputs = set()
    nets = {}
    section = None
    pending = ""
    with open(path) as handle:
        for line in handle:
            head = line.strip()
            if re.match(r"^(COMPONENTS|PINS|NETS)\s+\d+", head):
                section = head.split()[0]
                pending = ""
                continue
            if head.startswith("END "):
                section = None
                continue
            if section is None:
                continue
            if head.startswith("- "):
                pending = head
            else:
                pending += " " + head
            if not pending.endswith(";"):
                continue
            statement, pending = pending, ""
            if section == "COMPONENTS":
                match = re.match(r"-\s+(\S+)\s+(\S+)", statement)
                masters[unescape(match.group(1))] = match.group(2)
            elif section == "PINS":
                name = unescape(statement.split()[1])
                if re.search(r"\+\s+DIRECTION\s+INPUT\b", statement):
                    inputs.add(name)
            else:
                name = unescape(statement.split()[1])
                body = statement.split("+", 1)[0]
                nets[name] = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)]
    if not masters or not nets:
        sys.exit(f"{path}: no components or no nets")
    return masters, inputs, nets


def is_output(master, pin):
    """Output pins of the cells that a hold chain passes: buffers, delay cells, flops and memories."""
    return pin in ("Y", "QN", "Q") or (master.startswith("fakeram") and pin.startswith("rd_out"))


def classify(masters, inputs, nets):
    driven_by = {}
    loads = collections.defaultdict(list)
    net_of = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net
            if inst == "PIN":
                if pin in inputs:
                    driven_by[net] = ("PIN", pin)
                continue
            master = masters.get(inst)
            if master is None:
                continue
            if is_output(master, pin):
                driven_by[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))

    def through(inst):
        return HOLD.match(inst) is not None or CAPTURE_PAD.match(inst) is not None

    def ends(inst):
        """The pins that the chain of hold buffers through inst ends on."""
        found = []
        stack = [net_of.get((inst, "Y"))]
        seen = set()
        while stack:
            net = stack.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for load, pin in loads[net]:
                if through(load):
                    stack.append(net_of.get((load, "Y")))
                else:
                    found.append((load, pin))
        return found

    def source(inst):
        """What feeds the chain: the first driver that is not a hold buffer, seen through a port buffer."""
        net = net_of.get((inst, "A"))
        for _ in range(1000):
            driver = driven_by.get(net)
            if driver is None:
                return None
            name, _pin = driver
            if name == "PIN":
                return driver
            if through(name) or PORT_BUFFER.match(name):
                net = net_of.get((name, "A"))
                continue
            return driver
        return None

    result = {}
    for inst, master in masters.items():
        if not through(inst):
            continue
        pins = ends(inst)
        if any(pin == "SI" for _load, pin in pins):
            kind = CLASSES[0]
        elif any(masters.get(load, "").startswith("fakeram") for load, _pin in pins):
            kind = CLASSES[1]
        elif CAPTURE_PAD.match(inst) or (source(inst) or ("", ""))[0] == "PIN":
            kind = CLASSES[2]
        else:
            kind = CLASSES[3]
        result[inst] = kind
    return result


def component_names(path):
    names = set()
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = re.match(r"\s*-\s+(\S+)\s", line)
            if inside and match:
                names.add(unescape(match.group(1)))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="the layout whose hold buffers are counted")
    parser.add_argument("--stages", nargs="*", default=[], metavar="NAME=DEF",
                        help="earlier layouts, in stage order, to find where each buffer was placed")
    parser.add_argument("--list", help="write each hold buffer with its class and stage to this file")
    arguments = parser.parse_args()

    masters, inputs, nets = read_def(arguments.def_file)
    classes = classify(masters, inputs, nets)
    stages = []
    for entry in arguments.stages:
        if "=" not in entry:
            sys.exit(f"--stages takes NAME=DEF, not {entry}")
        name, path = entry.split("=", 1)
        stages.append((name, component_names(path)))
    stages.append(("final" if stages else "layout", set(masters)))

    def first_stage(inst):
        for name, present in stages:
            if inst in present:
                return name
        return stages[-1][0]

    table = collections.Counter()
    for inst, kind in classes.items():
        table[(kind, first_stage(inst))] += 1
    names = [name for name, _ in stages]
    width = max(len(kind) for kind in CLASSES) + 2
    print(f"{'hold buffers':{width}s}" + "".join(f"{name:>14s}" for name in names) + f"{'total':>10s}")
    for kind in CLASSES + ["all"]:
        counts = [sum(table[(k, name)] for k in CLASSES) if kind == "all" else table[(kind, name)] for name in names]
        print(f"{kind:{width}s}" + "".join(f"{count:14d}" for count in counts) + f"{sum(counts):10d}")
    delay_ports = sum(1 for inst, master in masters.items() if PORT_BUFFER.match(inst) and master.startswith("HB"))
    print(f"input port buffers made delay cells: {delay_ports}")
    if arguments.list:
        with open(arguments.list, "w") as handle:
            for inst in sorted(classes):
                handle.write(f"{inst} {masters[inst]} {first_stage(inst)} {classes[inst]}\n")


if __name__ == "__main__":
    main()
