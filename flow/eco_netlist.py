#!/usr/bin/env python3
"""The ECO revision as an edit of the base's netlists.

The ECO's logic is written as a small module of its own, synthesized apart, and a recipe joins it to the base: its
inputs to nets of the base, its outputs to the pins whose signal the revision changes. The recipe names the base's
nets and pins by their names in the base's synthesized netlist, which rebuilds bit for bit, and states what each of
them must compute; a net that computes anything else stops the run.

  netlist  writes the ECO's logical netlist: the base's synthesized netlist with the module's cells, the new
           registers and the rewired pins. Gates that a changed signal reaches are rewired where they stand, and
           copied where they also serve logic that keeps the old signal.
  layout   writes the same edit for the routed base database, as lines for the ECO layout script, after proving
           that the routed netlist with the edit computes what the logical netlist does at every register, memory
           and output.
"""

import argparse
import importlib.util
import resource
import time
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_compare as base_tools  # noqa: E402

MASK = base_tools.MASK
START = time.time()


def progress(text):
    used = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1e6
    print("[%4.0f s, %.1f GB] %s" % (time.time() - START, used, text), file=sys.stderr, flush=True)
INVERTER = "INVx1_ASAP7_75t_L"


class Signal:
    """A net and whether it carries the signal inverted."""

    def __init__(self, net, inverted=False):
        self.net = net
        self.inverted = inverted

    def __invert__(self):
        return Signal(self.net, not self.inverted)

    def __repr__(self):
        return ("!" if self.inverted else "") + self.net


class Design:
    """A flat netlist that can be edited: instances with their pins, and the loads of every net."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.cells = netlist.cells
        self.instances = netlist.instances
        self.driver = netlist.driver
        self.loads = defaultdict(set)
        for name, instance in self.instances.items():
            for pin, (direction, net) in instance["pins"].items():
                if direction != "output":
                    self.loads[net].add((name, pin))
        self.added = []
        self.rewired = []
        self.count = 0
        self.unloaded = {n for n in self.driver if not self.loads.get(n)}

    def output(self, name):
        for pin, (direction, net) in self.instances[name]["pins"].items():
            if direction == "output":
                return pin, net
        raise SystemExit("%s has no output" % name)

    def new_net(self):
        self.count += 1
        net = "eco_net_%d" % self.count
        return net

    def add(self, name, master, inputs, output_pin="Y", output_net=None):
        if name in self.instances:
            raise SystemExit("instance %s exists" % name)
        cell = self.cells.get(master)
        if cell is None:
            raise SystemExit("no Liberty view of %s" % master)
        net = output_net or self.new_net()
        pins = {output_pin: ("output", net)}
        for pin, source in inputs.items():
            pins[pin] = (cell["pins"][pin], source)
            self.loads[source].add((name, pin))
        kind = self.netlist.kind(master)
        self.instances[name] = {"master": master, "name": name, "pins": pins, "kind": kind}
        self.driver[net] = (name, output_pin)
        self.added.append(name)
        return net

    def connect(self, name, pin, net):
        instance = self.instances[name]
        direction, old = instance["pins"][pin]
        if old == net:
            return
        self.loads[old].discard((name, pin))
        instance["pins"][pin] = (direction, net)
        self.loads[net].add((name, pin))
        self.rewired.append((name, pin, old, net))


class Edit:
    """What the recipe calls: base signals, the ECO's module, new registers and pin replacements."""

    def __init__(self, design, aig, literals):
        self.design = design
        self.aig = aig
        self.literals = literals
        self.inverters = {}
        self.patterns = []
        self.complements = {}
        self.registers = {}
        self.checks = []
        self.by_name = {}
        for name, instance in design.instances.items():
            if instance["kind"] == "register":
                self.by_name[name.split("$")[0]] = name

    # functions of base registers, for the checks of named nets
    def register(self, name):
        if name not in self.by_name:
            raise SystemExit("the base has no register %s" % name)
        return self.aig.input(("register", self.by_name[name], "QN")) ^ 1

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

    def net(self, name, function=None):
        """A named net of the base, checked against the function that it must compute; inverted if it computes the
        complement. A name that starts with '?' lists the nets that compute the function, for writing a recipe."""
        if name.startswith("?") and function is not None:
            raise SystemExit("candidates: %s" % " ".join(self.candidates(function)[:20]))
        if name not in self.design.driver and name not in self.design.netlist.inputs:
            raise SystemExit("the base has no net %s" % name)
        signal = Signal(name)
        if function is not None:
            literal = self.literals.of(name)
            value = self.value(literal)
            wanted = self.value(function)
            if value == wanted:
                self.checks.append((name, literal, function))
            elif value == MASK & ~wanted:
                self.checks.append((name, literal, function ^ 1))
                signal = Signal(name, True)
            else:
                raise SystemExit("net %s does not compute what the recipe says" % name)
        return signal

    def value(self, literal):
        """Simulated values of a literal, simulating again where the recipe has built new functions."""
        if (literal >> 1) >= len(self.aig.values):
            self.aig.simulate(self.patterns)
        return self.aig.value(literal)

    def function(self, signal):
        """The literal of what a base net computes."""
        return self.literals.of(signal.net) ^ (1 if signal.inverted else 0)

    def check(self, literal, function, label):
        """A function of base nets that must equal a function of the base's registers."""
        if self.value(literal) != self.value(function):
            raise SystemExit("%s does not compute what the recipe says" % label)
        self.checks.append((label, literal, function))

    def complement(self, one, other):
        """Two nets of the module that carry a signal and its complement."""
        self.complements[one.net] = other.net
        self.complements[other.net] = one.net

    def candidates(self, function):
        """Base nets that compute a function or its complement, by simulation alone: for writing a recipe."""
        wanted = self.value(function)
        found = []
        for net in list(self.design.driver) + self.design.netlist.inputs:
            if net.startswith("eco_"):
                continue
            value = self.value(self.literals.of(net))
            if value == wanted:
                found.append(net)
            elif value == MASK & ~wanted:
                found.append("!" + net)
        return found

    def register_output(self, name):
        """The QN net of a base register."""
        return Signal(self.design.output(self.by_name[name])[1], True)

    def pin_net(self, instance, pin):
        instance = self.by_name.get(instance, instance)
        return Signal(self.design.instances[instance]["pins"][pin][1])

    def plain(self, signal):
        """The net that carries the signal itself, through a shared inverter where it is inverted."""
        if not signal.inverted:
            return signal.net
        if signal.net in self.complements:
            return self.complements[signal.net]
        if signal.net not in self.inverters:
            name = "eco_inverter_%d" % (len(self.inverters) + 1)
            self.inverters[signal.net] = self.design.add(name, INVERTER, {"A": signal.net})
        return self.inverters[signal.net]

    def new_register(self, name, like):
        """A new register clocked as a base register is; its data is connected later."""
        template = self.design.instances[self.by_name[like]]
        clock = template["pins"]["CLK"][1]
        net = self.design.new_net()
        self.design.add(name, "DFFHQNx1_ASAP7_75t_L", {"CLK": clock}, output_pin="QN", output_net=net)
        self.registers[name] = None
        return Signal(net, True)

    def register_data(self, name, signal):
        net = self.plain(signal)
        self.design.instances[name]["pins"]["D"] = ("input", net)
        self.design.loads[net].add((name, "D"))
        self.registers[name] = net

    def module(self, netlist, inputs, prefix):
        """The cells of the synthesized module, with its inputs on base signals; returns its outputs."""
        renamed = {}
        for port in netlist.inputs:
            if port not in inputs:
                raise SystemExit("the recipe leaves input %s of the module open" % port)
            renamed[port] = self.plain(inputs[port])
        for port in inputs:
            if port not in netlist.inputs:
                raise SystemExit("the module has no input %s" % port)
        for port in netlist.outputs:
            renamed[port] = "%s_%s" % (prefix, re.sub(r"\W", "_", port))

        def net_of(net):
            if net not in renamed:
                renamed[net] = "%s_net_%s" % (prefix, net.strip("_"))
            return renamed[net]

        pending = dict(netlist.instances)
        while pending:
            progress = False
            for name, instance in list(pending.items()):
                pins = {p: net_of(n) for p, (d, n) in instance["pins"].items() if d != "output"}
                if any(n not in self.design.driver and n not in self.design.netlist.inputs for n in pins.values()):
                    continue
                out_pin, out_net = [(p, n) for p, (d, n) in instance["pins"].items() if d == "output"][0]
                self.design.add("%s_cell_%s" % (prefix, name.strip("_")), instance["master"], pins, out_pin,
                                net_of(out_net))
                del pending[name]
                progress = True
            if not progress:
                raise SystemExit("the module's cells form a loop or read an unknown net")
        return {port: Signal(renamed[port]) for port in netlist.outputs}

    def replace_pins(self, pins, new, old):
        """Pins that take a new signal in place of the old one, in the polarity that they see the old one."""
        for name, pin in pins:
            name = self.by_name.get(name, name)
            net = self.design.instances[name]["pins"][pin][1]
            if net != old.net:
                raise SystemExit("pin %s/%s is on %s, not on %s" % (name, pin, net, old.net))
            self.design.connect(name, pin, self.plain(Signal(new.net, new.inverted != old.inverted)))

    def replace_in_cone(self, replacements, registers):
        """In the logic of the given registers' data, every pin on an old net takes the new signal. Gates that the
        change reaches are rewired in place where all their loads change with them, and copied where some load
        keeps the old signal."""
        design = self.design
        patterns = [re.compile(p) for p in registers]
        targets = {n for n, i in design.instances.items() if i["kind"] == "register" and any(p.match(n) for p in patterns)}
        if not targets:
            raise SystemExit("no register matches %s" % registers)
        cone = set()
        stack = [design.instances[t]["pins"]["D"][1] for t in targets]
        while stack:
            net = stack.pop()
            source = design.driver.get(net)
            if source is None or source[0] in cone or design.instances[source[0]]["kind"] != "gate":
                continue
            cone.add(source[0])
            stack.extend(n for p, (d, n) in design.instances[source[0]]["pins"].items() if d != "output")
        new_nets = {}
        for old, new in replacements:
            new_nets[old.net] = self.plain(Signal(new.net, new.inverted != old.inverted))
            # an inverter of an old net in the logic takes the new signal's complement, without a copy
            for name, _ in list(design.loads[old.net]):
                instance = design.instances[name]
                if name in cone and instance["master"].startswith("INV"):
                    new_nets[design.output(name)[1]] = self.plain(Signal(new.net, new.inverted == old.inverted))
        # gates that the change reaches, in order from the replaced nets
        affected = []
        seen = set()
        frontier = [(name, pin) for net in new_nets for name, pin in design.loads[net] if name in cone]
        while frontier:
            name, _ = frontier.pop()
            if name in seen or design.output(name)[1] in new_nets:
                continue
            seen.add(name)
            affected.append(name)
            frontier.extend((n, p) for n, p in design.loads[design.output(name)[1]] if n in cone)
        order = self.topological(affected)
        in_place = {}
        for name in reversed(order):
            loads = design.loads[design.output(name)[1]]
            in_place[name] = all((n in in_place and in_place[n]) or (n in targets and p == "D") for n, p in loads)
        replaced = dict(new_nets)
        for name in order:
            instance = design.instances[name]
            old_out = design.output(name)[1]
            inputs = {p: replaced.get(n, n) for p, (d, n) in instance["pins"].items() if d != "output"}
            if in_place[name]:
                for pin, net in inputs.items():
                    design.connect(name, pin, net)
            else:
                copy = "eco_copy_%s" % name.strip("_")
                replaced[old_out] = design.add(copy, instance["master"], inputs, design.output(name)[0])
        for target in targets:
            net = design.instances[target]["pins"]["D"][1]
            if net in replaced:
                design.connect(target, "D", replaced[net])
        # loads in the affected set that are rewired in place read the copies
        for name in order:
            if in_place[name]:
                for pin, (direction, net) in list(design.instances[name]["pins"].items()):
                    if direction != "output" and net in replaced:
                        design.connect(name, pin, replaced[net])

    def topological(self, names):
        """The given gates, each after those of them that it reads."""
        wanted = set(names)
        state = {}
        order = []
        for start in names:
            stack = [(start, False)]
            while stack:
                name, expanded = stack.pop()
                if expanded:
                    state[name] = 2
                    order.append(name)
                    continue
                if name in state:
                    continue
                state[name] = 1
                stack.append((name, True))
                for p, (d, n) in self.design.instances[name]["pins"].items():
                    source = self.design.driver.get(n)
                    if d != "output" and source and source[0] in wanted and source[0] not in state:
                        stack.append((source[0], False))
        return order


def sweep(design, keep_nets):
    """Gates whose outputs drive nothing, and so on back; returns their names."""
    removed = []
    stack = [n for n in list(design.driver)]
    while stack:
        net = stack.pop()
        source = design.driver.get(net)
        if source is None or design.loads.get(net) or net in keep_nets or net in design.unloaded:
            continue
        name = source[0]
        instance = design.instances[name]
        if instance["kind"] != "gate":
            continue
        for pin, (direction, other) in instance["pins"].items():
            if direction != "output":
                design.loads[other].discard((name, pin))
                stack.append(other)
        del design.instances[name]
        del design.driver[net]
        removed.append(name)
    return removed


def escaped(name):
    if re.match(r"^[A-Za-z_][\w$]*(\[\d+\])?$", name):
        return name
    return "\\%s " % name


def write_netlist(source_path, design, removed, path):
    """The base's text with the changed instances written anew and the new ones added at the end."""
    with open(source_path) as stream:
        text = stream.read()
    changed = {name for name, _, _, _ in design.rewired} | set(removed)
    added = [name for name in design.added if name in design.instances]
    out = []
    position = 0
    body_end = text.rindex("endmodule")
    for match in re.finditer(r"[^;]*;", text[:body_end]):
        statement = match.group(0)
        found = base_tools.INSTANCE.match(statement.strip().rstrip(";").strip())
        name = base_tools.plain(found.group(2)) if found else None
        out.append(text[position:match.start()])
        position = match.end()
        if name in changed:
            if name in design.instances:
                out.append("\n" + instance_text(design.instances[name]))
            continue
        out.append(statement)
    out.append("\n")
    for name in added:
        out.append(instance_text(design.instances[name]) + "\n")
    out.append(text[body_end:])
    result = "".join(out)
    # the new nets are declared behind the base's declarations, ahead of any use
    declared = set(design.netlist.wires)
    new_nets = sorted({n for name in added for _, (d, n) in design.instances[name]["pins"].items()} - declared)
    last = list(re.finditer(r"^\s*(wire|input|output)\b[^;]*;\n", result, re.M))[-1]
    result = result[:last.end()] + "".join("  wire %s;\n" % escaped(net) for net in new_nets) + result[last.end():]
    with open(path, "w") as stream:
        stream.write(result)


def instance_text(instance):
    pins = ",\n".join("    .%s(%s)" % (pin, escaped(net)) for pin, (_, net) in sorted(instance["pins"].items()))
    return "  %s %s (\n%s\n  );" % (instance["master"], escaped(instance["name"]), pins)


def load_recipe(path):
    spec = importlib.util.spec_from_file_location("eco_recipe", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def build(arguments, cells, aig):
    """The edit of the base's synthesized netlist, with its named nets proved."""
    base = base_tools.Netlist(arguments.base, cells)
    logic = base_tools.Netlist(arguments.logic, cells)
    literals = base_tools.Literals(base, aig)
    for net in list(base.driver) + base.inputs:
        literals.of(net)
    recipe = load_recipe(arguments.recipe)
    patterns = recipe.patterns(base) if hasattr(recipe, "patterns") else []
    design = Design(base)
    edit = Edit(design, aig, literals)
    edit.patterns = [{aig.keys[("register", edit.by_name[r], "QN")] >> 1: 1 - bit for r, bit in p.items()}
                     for p in patterns]
    aig.simulate(edit.patterns)
    original = {(name, pin): net for name, instance in base.instances.items()
                for pin, (direction, net) in instance["pins"].items() if direction != "output"}
    recipe.edit(edit, logic)
    # the named nets compute what the recipe says
    proved = base_tools.prove(aig, [(literal, function) for _, literal, function in edit.checks],
                              os.path.join(arguments.work, "names"))
    failed = [name for (name, _, _), equal in zip(edit.checks, proved) if not equal]
    if failed:
        raise SystemExit("nets that do not compute what the recipe says: %s" % " ".join(failed))
    open_registers = [name for name, data in edit.registers.items() if data is None]
    if open_registers:
        raise SystemExit("registers without data: %s" % " ".join(open_registers))
    removed = sweep(design, set(base.outputs))
    removed_base = [name for name in removed if name not in design.added]
    print("checked nets: %d" % len(edit.checks))
    return base, design, edit, original, removed_base


def netlist_command(arguments):
    cells = base_tools.read_liberty(arguments.liberty)
    aig = base_tools.Aig()
    base, design, edit, original, removed_base = build(arguments, cells, aig)
    write_netlist(arguments.base, design, removed_base, arguments.out)
    added = [name for name in design.added if name in design.instances]
    kinds = defaultdict(int)
    for name in added:
        kinds["registers" if name in edit.registers else name.split("_")[1]] += 1
    changed = {(n, p) for (n, p), net in original.items() if n in design.instances and design.instances[n]["pins"][p][1] != net}
    print("added: %d instances (%s)" % (len(added), ", ".join("%d %s" % (c, k) for k, c in sorted(kinds.items()))))
    print("rewired: %d pins of %d base instances; removed: %d base gates" % (
        len(changed), len({n for n, _ in changed}), len(removed_base)))
    return 0


def layout_command(arguments):
    """The edit for the routed base: each net that it reads and each pin that it rewires is found in the routed
    netlist by name and proved to carry the same function, and the routed netlist with the edit is proved to
    compute what the logical netlist computes."""
    cells = base_tools.read_liberty(arguments.liberty)
    aig = base_tools.Aig()
    base, design, edit, original, removed_base = build(arguments, cells, aig)
    progress("routed netlist")
    routed = base_tools.Netlist(arguments.routed, cells)
    routed_literals = base_tools.Literals(routed, aig)
    for net in list(routed.driver) + routed.inputs:
        routed_literals.of(net)
    base_literals = edit.literals
    progress("simulated")
    aig.simulate(edit.patterns)
    checks = []

    def same(base_net, routed_net):
        pair = (base_literals.of(base_net), routed_literals.of(routed_net))
        if pair[0] == pair[1]:
            return True
        if aig.value(pair[0]) != aig.value(pair[1]):
            return False
        checks.append(((base_net, routed_net), pair))
        return True

    added = [name for name in design.added if name in design.instances]
    new_nets = {design.output(name)[1] for name in added}
    lines = []
    layout_nets = {}

    def reference(net):
        """The line that gives the layout a base net that the edit reads."""
        if net in new_nets or net in layout_nets:
            return
        source = base.driver.get(net)
        if source is None:
            if net not in base.inputs:
                raise SystemExit("net %s has no driver" % net)
            lines.append("net {%s} port {%s}" % (net, net))
            layout_nets[net] = net
            return
        name, pin = source
        kind = base.instances[name]["kind"]
        if kind in ("register", "macro"):
            if name not in routed.instances or pin not in routed.instances[name]["pins"]:
                raise SystemExit("the routed netlist has no pin %s/%s" % (name, pin))
            lines.append("net {%s} %s {%s} {%s}" % (net, kind, name, pin))
            layout_nets[net] = routed.instances[name]["pins"][pin][1]
            return
        found = None
        if name in routed.instances and pin in routed.instances[name]["pins"]:
            candidate = routed.instances[name]["pins"][pin][1]
            if same(net, candidate):
                found = candidate
        if found is None:
            value = aig.value(base_literals.of(net))
            for other in sorted(routed.driver, key=lambda n: (routed.buffered(n), n)):
                if aig.value(routed_literals.of(other)) == value and same(net, other):
                    found = other
                    break
        if found is None:
            raise SystemExit("the routed netlist has no net that computes %s" % net)
        lines.append("net {%s} base {%s}" % (net, found))
        layout_nets[net] = found

    # the new cells, each after the nets that it reads; the new registers' outputs first, since the layout script
    # places the registers ahead of the logic
    order = edit.topological(added)
    registers = set(edit.registers)
    for name in sorted(registers):
        lines.append("net {%s} register {%s} {QN}" % (design.output(name)[1], name))
    for name in order:
        if name in registers:
            continue
        instance = design.instances[name]
        inputs = [(p, n) for p, (d, n) in sorted(instance["pins"].items()) if d != "output"]
        for _, net in inputs:
            reference(net)
        out_pin, out_net = design.output(name)
        master = instance["master"]
        copied = name[len("eco_copy_"):] if name.startswith("eco_copy_") else None
        if copied is not None:
            source = "_%s_" % copied
            if source in routed.instances:
                master = routed.instances[source]["master"]
        lines.append("net {%s} gate %s %s {%s}" % (out_net, master, out_pin,
                                                   " ".join("%s {%s}" % (p, n) for p, n in inputs)))
    for name in sorted(registers):
        data = design.instances[name]["pins"]["D"][1]
        reference(data)
        clock = base_tools.clock_root(base, design.instances[name]["pins"]["CLK"][1])
        lines.append("register {%s} %s {%s} {%s}" % (name, design.instances[name]["master"], clock, data))

    progress("new cells referenced")
    # rewired pins of base instances, found in the routed netlist by the function that they saw
    endpoint_lines = []
    for (name, pin), old in sorted(original.items()):
        if name not in design.instances:
            continue
        net = design.instances[name]["pins"][pin][1]
        if net == old:
            continue
        if name not in routed.instances:
            raise SystemExit("the routed netlist has no instance %s" % name)
        reference(net)
        routed_pins = routed.instances[name]["pins"]
        chosen = None
        for candidate in [pin] + sorted(p for p in routed_pins if p != pin):
            direction, routed_net = routed_pins.get(candidate, ("output", None))
            if direction == "output" or candidate in ("SI", "SE"):
                continue
            if same(old, routed_net):
                chosen = candidate
                break
        if chosen is None:
            raise SystemExit("no pin of %s in the routed netlist carries %s" % (name, old))
        kind = "register" if design.instances[name]["kind"] == "register" else "pin"
        endpoint_lines.append((name, chosen, net, kind))
    used_pins = [(n, p) for n, p, _, _ in endpoint_lines]
    if len(set(used_pins)) != len(used_pins):
        raise SystemExit("two rewired pins fall on one routed pin")

    progress("pins found")
    # the routed netlist with the edit, against the logical netlist, at every register, memory and output
    edited = Design(routed)
    for name in order:
        if name in registers:
            continue
        instance = design.instances[name]
        inputs = {p: layout_nets.get(n, n) for p, (d, n) in instance["pins"].items() if d != "output"}
        out_pin, out_net = design.output(name)
        edited.add(name, instance["master"], inputs, out_pin, out_net)
    for name in registers:
        instance = design.instances[name]
        data = instance["pins"]["D"][1]
        edited.add(name, instance["master"], {"CLK": instance["pins"]["CLK"][1], "D": layout_nets.get(data, data)},
                   "QN", instance["pins"]["QN"][1])
    for name, pin, net, _ in endpoint_lines:
        edited.connect(name, pin, layout_nets.get(net, net))
    edited_literals = base_tools.Literals(routed, aig)
    logical_literals = base_tools.Literals(design.netlist, aig)
    pairs = []
    ignored = re.compile(r"scan_out(\[\d+\])?$")
    for point, net in sorted(base_tools.endpoints(design.netlist).items()):
        kind, name, pin = point
        if kind == "port":
            if ignored.match(name):
                continue
            routed_net = name
        else:
            if name not in routed.instances or pin not in routed.instances[name]["pins"]:
                raise SystemExit("the routed netlist has no pin %s/%s" % (name, pin))
            routed_net = routed.instances[name]["pins"][pin][1]
        pairs.append((point, (logical_literals.of(net), edited_literals.of(routed_net))))
    progress("endpoints built")
    aig.simulate(edit.patterns)
    differ = [point for point, (a, b) in pairs if aig.value(a) != aig.value(b)]
    if differ:
        raise SystemExit("the routed netlist with the edit differs at %s" % " ".join("%s/%s" % p[1:] for p in differ[:10]))
    progress("endpoints simulated")
    unsure = [(point, pair) for point, pair in pairs if pair[0] != pair[1]]
    proved = base_tools.prove(aig, [pair for _, pair in checks] + [pair for _, pair in unsure],
                              os.path.join(arguments.work, "layout"))
    failed = [key for (key, _), equal in zip(checks + unsure, proved) if not equal]
    if failed:
        raise SystemExit("not proved: %s" % " ".join(str(key) for key in failed[:10]))

    with open(arguments.out, "w") as out:
        for line in lines:
            out.write(line + "\n")
        for name, pin, net, kind in endpoint_lines:
            out.write("endpoint %s {%s} {%s} {%s}\n" % (kind, name, pin, net))
    print("layout: %d new cells, %d registers, %d pins rewired; %d base nets and pins and %d endpoints proved" % (
        len(order) - len(registers), len(registers), len(endpoint_lines), len(checks), len(unsure)))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    netlist = commands.add_parser("netlist")
    netlist.add_argument("base", help="the base's synthesized netlist")
    netlist.add_argument("--logic", required=True, help="the ECO's module, synthesized")
    netlist.add_argument("--recipe", required=True)
    netlist.add_argument("--liberty", nargs="+", required=True)
    netlist.add_argument("--work", required=True)
    netlist.add_argument("--out", required=True)
    layout = commands.add_parser("layout")
    layout.add_argument("base", help="the base's synthesized netlist")
    layout.add_argument("routed", help="the netlist of the base's routed database")
    layout.add_argument("--logic", required=True, help="the ECO's module, synthesized")
    layout.add_argument("--recipe", required=True)
    layout.add_argument("--liberty", nargs="+", required=True)
    layout.add_argument("--work", required=True)
    layout.add_argument("--out", required=True, help="the changes, as Tcl lists for the ECO layout script")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    if arguments.command == "netlist":
        return netlist_command(arguments)
    return layout_command(arguments)


if __name__ == "__main__":
    sys.exit(main())
