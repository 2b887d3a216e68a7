#!/usr/bin/env python3
"""The metal-fix revision as a rewiring of the ECO revision's spare cells.

A recipe names the spare cells that take the new logic, the nets of the ECO revision that they read and the pins
whose signal changes. Every named net is found in both the ECO revision's logical netlist and its routed netlist,
and where the recipe states what a net computes, as a function of the registers, both are proved to compute it.
The edit is then made in both netlists: the routed one keeps every cell and only moves pins between nets, and the
logical one gains the spare cells under their own names. The edited routed netlist is proved to compute what the
edited logical netlist computes at every register, memory and output, and the script writes

  the logical netlist of the revision, which the equivalence checks prove against the patched RTL, and
  the changes for the layout script: each pin that moves to another net, and every net whose pins change.

A recipe that asks for a cell that is not an unused spare of the routed netlist stops the run.
"""

import argparse
import importlib.util
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_compare as base_tools  # noqa: E402
import eco_netlist  # noqa: E402

MASK = base_tools.MASK
LOGICAL_REGISTER = "DFFHQNx1_ASAP7_75t_L"
TIE = "TIELOx1_ASAP7_75t_L"


class Pair:
    """One signal in both netlists: its net in the logical netlist and in the routed one."""

    def __init__(self, logical, routed, label):
        self.logical = logical
        self.routed = routed
        self.label = label

    def __repr__(self):
        return "%s (logical %s, routed %s)" % (self.label, self.logical, self.routed)


class Side:
    """One netlist, its functions and its edits."""

    def __init__(self, netlist, aig):
        self.netlist = netlist
        self.literals = base_tools.Literals(netlist, aig)
        for net in list(netlist.driver) + netlist.inputs:
            self.literals.of(net)
        self.design = eco_netlist.Design(netlist)
        self.by_name = {n.split("$")[0]: n for n, i in netlist.instances.items() if i["kind"] == "register"}

    def pin_net(self, instance, pin):
        name = self.by_name.get(instance, instance)
        if name not in self.netlist.instances or pin not in self.netlist.instances[name]["pins"]:
            raise SystemExit("no pin %s/%s" % (instance, pin))
        return self.netlist.instances[name]["pins"][pin][1]

    def move(self, name, pin, net):
        """Put a pin on another net, an output pin too."""
        instance = self.netlist.instances[name]
        if pin not in instance["pins"]:
            if self.netlist.cells[instance["master"]]["pins"].get(pin) != "output":
                raise SystemExit("%s has no pin %s" % (name, pin))
            instance["pins"][pin] = ("output", None)
        direction, old = instance["pins"][pin]
        if direction == "output":
            if self.netlist.driver.get(old) == (name, pin):
                del self.netlist.driver[old]
            self.netlist.driver[net] = (name, pin)
            instance["pins"][pin] = (direction, net)
            self.design.rewired.append((name, pin, old, net))
        else:
            self.design.connect(name, pin, net)
        return old


class Fix:
    """What the recipe calls."""

    def __init__(self, logical, routed, aig):
        self.aig = aig
        self.logical = logical
        self.routed = routed
        self.checks = []
        self.used = {}
        self.moved = []
        self.changed_nets = set()
        self.new_nets = set()
        self.registers = {}
        self.inverters = {}
        self.renamed = {}

    # functions of registers, named alike in both netlists
    def register(self, name):
        if name not in self.logical.by_name or self.logical.by_name[name] != self.routed.by_name.get(name):
            raise SystemExit("register %s is not named alike in both netlists" % name)
        return self.aig.input(("register", self.logical.by_name[name], "QN")) ^ 1

    def conjoin(self, *literals):
        result = 1
        for literal in literals:
            result = self.aig.conjoin(result, literal)
        return result

    def disjoin(self, *literals):
        result = 0
        for literal in literals:
            result = self.aig.disjoin(result, literal)
        return result

    def equals(self, literals, value):
        return self.conjoin(*[lit if (value >> i) & 1 else lit ^ 1 for i, lit in enumerate(literals)])

    def select(self, select, one, zero):
        return self.disjoin(self.conjoin(select, one), self.conjoin(select ^ 1, zero))

    def value(self, literal):
        if (literal >> 1) >= len(self.aig.values):
            self.aig.simulate([])
        return self.aig.value(literal)

    def candidates(self, function, side):
        """Nets of one netlist that compute a function or its complement, by simulation alone."""
        wanted = self.value(function)
        found = []
        for net in list(side.netlist.driver) + side.netlist.inputs:
            value = self.value(side.literals.of(net))
            if value == wanted:
                found.append(net)
            elif value == MASK & ~wanted:
                found.append("!" + net)
        return found

    def _check(self, label, literal, function):
        value = self.value(literal)
        if value != self.value(function):
            raise SystemExit("%s does not compute what the recipe says" % label)
        self.checks.append((label, literal, function))

    def net(self, routed, function=None, logical=None, label=None):
        """A net of the ECO revision, by its routed name and its logical one (the same unless given). With a
        function, both must compute it; without one, both must compute the same. A logical name that starts with
        '!' names the complement, which an inverter of the logical netlist turns."""
        logical = logical or routed
        label = label or routed
        if logical.startswith("!"):
            source = logical[1:]
            if source not in self.logical.netlist.driver and source not in self.logical.netlist.inputs:
                raise SystemExit("%s: no net %s" % (label, source))
            if source not in self.inverters:
                name = "mfix_inverter_%d" % (len(self.inverters) + 1)
                self.inverters[source] = self.logical.design.add(name, eco_netlist.INVERTER, {"A": source}, "Y",
                                                                 "%s_net" % name)
            logical = self.inverters[source]
        for side, name in ((self.logical, logical), (self.routed, routed)):
            if name not in side.netlist.driver and name not in side.netlist.inputs:
                raise SystemExit("%s: no net %s" % (label, name))
        if routed.startswith("?") or logical.startswith("?"):
            raise SystemExit("candidates for %s: logical %s; routed %s" % (
                label, " ".join(self.candidates(function, self.logical)[:20]),
                " ".join(self.candidates(function, self.routed)[:20])))
        logical_literal = self.logical.literals.of(logical)
        routed_literal = self.routed.literals.of(routed)
        if function is None:
            function = logical_literal
        else:
            self._check("%s (logical)" % label, logical_literal, function)
        self._check("%s (routed)" % label, routed_literal, function)
        return Pair(logical, routed, label)

    def pin(self, instance, pin, label=None):
        """The net on a pin of an instance that both netlists hold."""
        label = label or "%s/%s" % (instance, pin)
        return self.net(self.routed.pin_net(instance, pin), logical=self.logical.pin_net(instance, pin), label=label)

    def _spare(self, name, kind):
        instance = self.routed.netlist.instances.get(name)
        if instance is None or not name.startswith("spare_"):
            raise SystemExit("%s is not a spare cell of the routed netlist" % name)
        if name in self.used:
            raise SystemExit("spare %s is used twice" % name)
        if instance["kind"] != kind:
            raise SystemExit("spare %s is a %s, not a %s" % (name, instance["kind"], kind))
        self.used[name] = instance["master"]
        return instance

    def spare_gate(self, name, inputs, label):
        """An unused spare gate whose inputs take the given signals; an input given as None stays on its tie."""
        instance = self._spare(name, "gate")
        cell = self.routed.netlist.cells[instance["master"]]
        out_pin = [p for p, d in cell["pins"].items() if d == "output"][0]
        out_net = instance["pins"].get(out_pin, ("output", None))[1]
        if out_net is not None:
            raise SystemExit("spare %s drives %s already" % (name, out_net))
        ties = {}
        for pin, (direction, net) in instance["pins"].items():
            if direction == "output":
                continue
            source = self.routed.netlist.driver.get(net)
            if source is None or self.routed.netlist.instances[source[0]]["master"] != TIE:
                raise SystemExit("spare %s pin %s is not on a tie cell" % (name, pin))
            ties[pin] = (net, source[0])
        if set(inputs) != set(ties):
            raise SystemExit("spare %s has inputs %s" % (name, " ".join(sorted(ties))))
        net = "mfix_%s" % re.sub(r"\W", "_", label)
        self.new_nets.add(net)
        # routed: the output onto a new net, the inputs off their tie
        self.routed.move(name, out_pin, net)
        self.moved.append((name, out_pin, net))
        logical_pins = {}
        for pin, signal in inputs.items():
            if signal is None:
                tie_net, tie_name = ties[pin]
                if tie_name not in self.logical.netlist.instances:
                    self.logical.design.add(tie_name, TIE, {}, "L", tie_net)
                logical_pins[pin] = tie_net
                continue
            self.changed_nets.update((ties[pin][0], signal.routed))
            self.routed.move(name, pin, signal.routed)
            self.moved.append((name, pin, signal.routed))
            logical_pins[pin] = signal.logical
        # logical: the same cell under the same name
        self.logical.design.add(name, instance["master"], logical_pins, out_pin, net)
        return Pair(net, net, label)

    def spare_register(self, name, like, label, logical_name):
        """An unused spare flop for a new register, which the logical netlist names as synthesis names the
        register of the RTL; returns its output (QN). Its data is given later."""
        instance = self._spare(name, "register")
        out_net = instance["pins"]["QN"][1]
        clock = self.logical.netlist.instances[self.logical.by_name[like]]["pins"]["CLK"][1]
        routed_clock = base_tools.clock_root(self.routed.netlist, instance["pins"]["CLK"][1])
        logical_clock = base_tools.clock_root(self.logical.netlist, clock)
        if routed_clock != logical_clock:
            raise SystemExit("spare %s hangs on %s, %s on %s" % (name, routed_clock, like, logical_clock))
        logical_net = "mfix_%s_qn" % re.sub(r"\W", "_", label)
        self.logical.design.add(logical_name, LOGICAL_REGISTER, {"CLK": clock}, "QN", logical_net)
        self.registers[name] = None
        self.renamed[logical_name] = name
        return Pair(logical_net, out_net, label)

    def register_data(self, name, signal):
        routed_net = self.routed.netlist.instances[name]["pins"]["D"][1]
        source = self.routed.netlist.driver.get(routed_net)
        if source is None or self.routed.netlist.instances[source[0]]["master"] != TIE:
            raise SystemExit("spare %s data is not on a tie cell" % name)
        self.changed_nets.update((routed_net, signal.routed))
        self.routed.move(name, "D", signal.routed)
        self.moved.append((name, "D", signal.routed))
        logical_name = [key for key, value in self.renamed.items() if value == name][0]
        instance = self.logical.netlist.instances[logical_name]
        instance["pins"]["D"] = ("input", signal.logical)
        self.logical.design.loads[signal.logical].add((logical_name, "D"))
        self.registers[name] = signal

    def replace(self, pins, new, old):
        """Pins of instances of both netlists that take a new signal in place of the old one. A pin is given as
        (instance, pin), or as (routed instance, pin, logical instance) where the two netlists name it apart."""
        for entry in pins:
            name, pin = entry[:2]
            names = {"logical": entry[2] if len(entry) > 2 else name, "routed": name}
            for side, new_net, old_net, key in ((self.logical, new.logical, old.logical, "logical"),
                                                (self.routed, new.routed, old.routed, "routed")):
                full = side.by_name.get(names[key], names[key])
                if full not in side.netlist.instances:
                    raise SystemExit("no instance %s" % name)
                current = side.netlist.instances[full]["pins"][pin][1]
                if current != old_net:
                    raise SystemExit("pin %s/%s is on %s, not on %s" % (name, pin, current, old_net))
                side.move(full, pin, new_net)
            full = self.routed.by_name.get(name, name)
            self.changed_nets.update((old.routed, new.routed))
            self.moved.append((full, pin, new.routed))


def load_recipe(path):
    spec = importlib.util.spec_from_file_location("mfix_recipe", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def escaped(name):
    return "{%s}" % name


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("logical", help="the ECO revision's logical netlist")
    parser.add_argument("routed", help="the netlist of the ECO revision's routed database")
    parser.add_argument("--recipe", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--netlist", required=True, help="the revision's logical netlist, written")
    parser.add_argument("--changes", required=True, help="the changes for the layout script, written")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    cells = base_tools.read_liberty(arguments.liberty)
    aig = base_tools.Aig()
    logical = Side(base_tools.Netlist(arguments.logical, cells), aig)
    routed = Side(base_tools.Netlist(arguments.routed, cells), aig)
    aig.simulate([])
    fix = Fix(logical, routed, aig)
    recipe = load_recipe(arguments.recipe)
    recipe.edit(fix)
    open_registers = [name for name, data in fix.registers.items() if data is None]
    if open_registers:
        raise SystemExit("registers without data: %s" % " ".join(open_registers))

    # the named nets compute what the recipe says
    proved = base_tools.prove(aig, [(literal, function) for _, literal, function in fix.checks],
                              os.path.join(arguments.work, "names"))
    failed = [label for (label, _, _), equal in zip(fix.checks, proved) if not equal]
    if failed:
        raise SystemExit("nets that do not compute what the recipe says: %s" % "; ".join(failed))
    print("checked nets: %d" % len(fix.checks))

    # the edited routed netlist against the edited logical one, at every register, memory and output
    # a spare flop under its logical name is the same register in both
    logical_literals = base_tools.Literals(logical.netlist, aig)
    routed_literals = base_tools.Literals(routed.netlist, aig)
    for logical_name, name in fix.renamed.items():
        routed_literals.memo[routed.netlist.instances[name]["pins"]["QN"][1]] = \
            logical_literals.of(logical.netlist.instances[logical_name]["pins"]["QN"][1])
    pairs = []
    for point, net in sorted(base_tools.endpoints(logical.netlist).items()):
        kind, name, pin = point
        if kind == "port":
            if re.match(r"scan_out(\[\d+\])?$", name):
                continue
            routed_net = name
        else:
            name = fix.renamed.get(name, name)
            if name not in routed.netlist.instances or pin not in routed.netlist.instances[name]["pins"]:
                raise SystemExit("the routed netlist has no pin %s/%s" % (name, pin))
            routed_net = routed.netlist.instances[name]["pins"][pin][1]
        pairs.append((point, (logical_literals.of(net), routed_literals.of(routed_net))))
    aig.simulate([])
    differ = [point for point, (a, b) in pairs if aig.value(a) != aig.value(b)]
    if differ:
        raise SystemExit("the edited netlists differ at %s" % " ".join("%s/%s" % p[1:] for p in differ[:10]))
    unsure = [(point, pair) for point, pair in pairs if pair[0] != pair[1]]
    proved = base_tools.prove(aig, [pair for _, pair in unsure], os.path.join(arguments.work, "endpoints"))
    failed = [point for (point, _), equal in zip(unsure, proved) if not equal]
    if failed:
        raise SystemExit("not proved: %s" % " ".join("%s/%s" % p[1:] for p in failed[:10]))
    print("endpoints: %d compared, %d proved by the solver" % (len(pairs), len(unsure)))

    eco_netlist.write_netlist(arguments.logical, logical.design, [], arguments.netlist)
    with open(arguments.changes, "w") as out:
        for name, master in sorted(fix.used.items()):
            out.write("spare %s %s\n" % (escaped(name), master))
        for name, pin, net in fix.moved:
            out.write("connect %s %s %s\n" % (escaped(name), pin, escaped(net)))
        for net in sorted(fix.changed_nets | fix.new_nets):
            out.write("net %s\n" % escaped(net))
    with open(os.path.join(os.path.dirname(arguments.changes), "registers.txt"), "w") as out:
        for logical_name, name in sorted(fix.renamed.items()):
            out.write("%s %s\n" % (name, logical_name))
    kinds = {}
    for master in fix.used.values():
        kinds[master] = kinds.get(master, 0) + 1
    print("spares used: %d (%s)" % (len(fix.used), ", ".join("%d %s" % (c, m) for m, c in sorted(kinds.items()))))
    print("pins moved: %d; nets changed: %d" % (len(fix.moved), len(fix.changed_nets | fix.new_nets)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
