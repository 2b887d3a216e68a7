#!/usr/bin/env python3
"""Netlists as functions, and their comparison.

The classes here read a flat netlist with its Liberty functions into an and-inverter graph whose inputs are the
registers, ports and memory outputs, simulate it and prove pairs of its nodes equal with ABC's SAT sweeper; the
ECO's netlist script (eco_netlist.py) is built on them. As a command, this compares two netlists at every register,
memory and output, and lists the logic that the first would need to compute what the second does, built from the
second's cones, for instance to see how far a fresh synthesis of the patched RTL lies from the ECO's netlist.
"""

import argparse
import gzip
import hashlib
import os
import random
import re
import subprocess
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
DECLARATION = re.compile(r"^\s*(input|output|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[A-Za-z_][\w$]*)\s*;")

# Nets are compared by their values over random patterns of the registers, ports and memory outputs. A function
# that is nearly constant is never taken as equal to another net on its values alone, since a wide AND looks like
# a tie cell; its gate is copied instead.
PATTERNS = 1 << 14
MASK = (1 << PATTERNS) - 1
LEAST_ONES = PATTERNS // 500


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_liberty(paths):
    """Pin directions and output functions of every cell in the Liberty files."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as stream:
            for line in stream:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    cells[cell] = {"pins": {}, "functions": {}, "gate": False}
                    continue
                if cell is None:
                    continue
                if "clock_gating_integrated_cell" in line:
                    cells[cell]["gate"] = True
                match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and pin:
                    cells[cell]["pins"][pin] = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
                if match and pin:
                    cells[cell]["functions"][pin] = match.group(1)
    return cells


def parse_function(text):
    """A Liberty function as a tree of ("not", x), ("and", x, y), ("or", x, y), ("xor", x, y), pin names and 0 or 1."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!*+^&|()']", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            tree = disjunction()
            if take() != ")":
                raise SystemExit("bad function %s" % text)
        else:
            tree = token
        while peek() == "'":
            take()
            tree = ("not", tree)
        return tree

    def exclusive():
        tree = primary()
        while peek() == "^":
            take()
            tree = ("xor", tree, primary())
        return tree

    def conjunction():
        tree = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            tree = ("and", tree, exclusive())
        return tree

    def disjunction():
        tree = conjunction()
        while peek() in ("+", "|"):
            take()
            tree = ("or", tree, conjunction())
        return tree

    tree = disjunction()
    if position[0] != len(tokens):
        raise SystemExit("bad function %s" % text)
    return tree


class Aig:
    """An and-inverter graph with structural hashing. Literal 0 is false, 1 true, 2v and 2v+1 variable v."""

    def __init__(self):
        self.inputs = []
        self.keys = {}
        self.ands = []
        self.table = {}
        self.count = 1

    def input(self, key):
        if key not in self.keys:
            self.keys[key] = 2 * self.count
            self.inputs.append(self.count)
            self.count += 1
        return self.keys[key]

    def conjoin(self, a, b):
        if a > b:
            a, b = b, a
        if a == 0 or a == (b ^ 1):
            return 0
        if a == 1 or a == b:
            return b
        key = (a, b)
        if key not in self.table:
            self.table[key] = 2 * self.count
            self.ands.append((self.count, b, a))
            self.count += 1
        return self.table[key]

    def disjoin(self, a, b):
        return self.conjoin(a ^ 1, b ^ 1) ^ 1

    def exclusive(self, a, b):
        return self.disjoin(self.conjoin(a, b ^ 1), self.conjoin(a ^ 1, b))

    def evaluate(self, tree, pins):
        if isinstance(tree, str):
            return {"0": 0, "1": 1}[tree] if tree in ("0", "1") else pins[tree]
        if tree[0] == "not":
            return self.evaluate(tree[1], pins) ^ 1
        a = self.evaluate(tree[1], pins)
        b = self.evaluate(tree[2], pins)
        return {"and": self.conjoin, "or": self.disjoin, "xor": self.exclusive}[tree[0]](a, b)

    def simulate(self, patterns=()):
        """Values of every variable over random patterns of the inputs; the first patterns are the given ones,
        each a map of inputs to bits, with the other inputs drawn."""
        values = [0] * self.count
        for variable in self.inputs:
            values[variable] = leaf_value(variable)
        for position, pattern in enumerate(patterns):
            for variable, bit in pattern.items():
                values[variable] = (values[variable] & ~(1 << position)) | (bit << position)
        for variable, a, b in self.ands:
            values[variable] = (values[a >> 1] ^ (MASK if a & 1 else 0)) & (values[b >> 1] ^ (MASK if b & 1 else 0))
        self.values = values

    def value(self, literal):
        return self.values[literal >> 1] ^ (MASK if literal & 1 else 0)

    def write(self, path, outputs):
        """Binary AIGER of the cones of the outputs; returns the variables of its inputs in file order."""
        operands = {variable: (a, b) for variable, a, b in self.ands}
        inputs = set(self.inputs)
        needed = set()
        stack = [literal >> 1 for literal in outputs]
        while stack:
            variable = stack.pop()
            if variable == 0 or variable in needed:
                continue
            needed.add(variable)
            if variable in operands:
                a, b = operands[variable]
                stack.extend((a >> 1, b >> 1))
        cone_inputs = [v for v in self.inputs if v in needed]
        cone_ands = [(v, a, b) for v, a, b in self.ands if v in needed]
        order = {0: 0}
        for variable in cone_inputs:
            order[variable] = len(order)
        for variable, _, _ in cone_ands:
            order[variable] = len(order)

        def renamed(literal):
            return 2 * order[literal >> 1] + (literal & 1)

        def encode(number):
            data = bytearray()
            while number & ~0x7F:
                data.append((number & 0x7F) | 0x80)
                number >>= 7
            data.append(number)
            return bytes(data)

        with open(path, "wb") as stream:
            stream.write(b"aig %d %d 0 %d %d\n" % (len(order) - 1, len(cone_inputs), len(outputs), len(cone_ands)))
            for literal in outputs:
                stream.write(b"%d\n" % renamed(literal))
            for variable, a, b in cone_ands:
                lhs, first, second = 2 * order[variable], renamed(a), renamed(b)
                if first < second:
                    first, second = second, first
                stream.write(encode(lhs - first) + encode(first - second))
        return cone_inputs


def split_bits(expression):
    """The nets of a connection, most significant first."""
    expression = expression.strip()
    if expression.startswith("{"):
        return [plain(word.strip()) for word in expression[1:-1].split(",") if word.strip()]
    return [plain(expression)] if expression else []


class Netlist:
    def __init__(self, path, cells):
        self.cells = cells
        self.instances = {}
        self.driver = {}
        self.inputs = []
        self.outputs = []
        self.wires = set()
        self.read(path)

    def read(self, path):
        with open(path) as stream:
            text = stream.read()
        body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            match = DECLARATION.match(statement + ";")
            if match:
                kind, high, low, name = match.groups()
                name = plain(name)
                bits = [name] if high is None else ["%s[%d]" % (name, i) for i in range(int(high), int(low) - 1, -1)]
                {"input": self.inputs, "output": self.outputs}.get(kind, []).extend(bits)
                self.wires.update(bits)
                continue
            match = INSTANCE.match(statement)
            if not match:
                if statement.startswith("assign"):
                    raise SystemExit("%s: assign statements are not read" % path)
                continue
            instance = {"master": match.group(1), "name": plain(match.group(2)), "pins": {}}
            for pin, expression in CONNECTION.findall(match.group(3)):
                instance["pins"][pin] = split_bits(expression)
            self.add(instance)

    def add(self, instance):
        cell = self.cells.get(instance["master"])
        if cell is None:
            raise SystemExit("no Liberty view of %s" % instance["master"])
        connections = {}
        for pin, nets in instance["pins"].items():
            direction = cell["pins"].get(pin)
            if direction is None:
                raise SystemExit("%s has no pin %s" % (instance["master"], pin))
            names = [pin] if len(nets) == 1 else ["%s[%d]" % (pin, len(nets) - 1 - i) for i in range(len(nets))]
            for name, net in zip(names, nets):
                connections[name] = (direction, net)
                if direction == "output":
                    self.driver[net] = (instance["name"], name)
        instance["pins"] = connections
        instance["kind"] = self.kind(instance["master"])
        self.instances[instance["name"]] = instance

    def kind(self, master):
        cell = self.cells[master]
        if cell["gate"]:
            return "clock_gate"
        outputs = [p for p, d in cell["pins"].items() if d == "output"]
        if all(p in cell["functions"] and "IQ" not in cell["functions"][p] for p in outputs):
            return "gate"
        if master.startswith(("DFF", "SDF")):
            return "register"
        return "macro"

    def buffered(self, net):
        """Whether a net is driven by a buffer, whose input carries the same signal earlier."""
        source = self.driver.get(net)
        return source is not None and re.match(r"(BUF|HB)", self.instances[source[0]]["master"]) is not None

    def inputs_of(self, name):
        return [(p, n) for p, (d, n) in sorted(self.instances[name]["pins"].items()) if d != "output"]


def leaf_value(key):
    """Random patterns of an AIG input, drawn from its number."""
    seed = int.from_bytes(hashlib.sha256(repr(key).encode()).digest()[:8], "little")
    return random.Random(seed).getrandbits(PATTERNS)


class Literals:
    """The AIG literal of each net of a netlist. Registers, ports and memory outputs are inputs of the AIG, shared
    by the netlists that name them alike, and a clock gate's output is its clock and its enable."""

    def __init__(self, netlist, aig):
        self.netlist = netlist
        self.aig = aig
        self.memo = {}
        self.trees = {}
        self.inputs = set(netlist.inputs)

    def of(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            pending = [n for n in self.operands(top) if n not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            self.memo[top] = self.compute(top)
            stack.pop()
        return self.memo[net]

    def operands(self, net):
        source = self.netlist.driver.get(net)
        if source is None or self.netlist.instances[source[0]]["kind"] not in ("gate", "clock_gate"):
            return []
        return [n for _, n in self.netlist.inputs_of(source[0])]

    def compute(self, net):
        source = self.netlist.driver.get(net)
        if source is None:
            if net not in self.inputs:
                raise SystemExit("net %s has no driver" % net)
            return self.aig.input(("port", net))
        name, pin = source
        instance = self.netlist.instances[name]
        pins = dict((p, self.memo[n]) for p, n in self.netlist.inputs_of(name)) if instance["kind"] in ("gate", "clock_gate") else {}
        if instance["kind"] == "clock_gate":
            return self.aig.conjoin(pins["CLK"], pins["ENA"])
        if instance["kind"] != "gate":
            return self.aig.input((instance["kind"], name, pin))
        key = (instance["master"], pin)
        if key not in self.trees:
            self.trees[key] = parse_function(self.netlist.cells[instance["master"]]["functions"][pin])
        return self.aig.evaluate(self.trees[key], pins)


def counterexample(aig, pair, folder):
    """Input bits under which two literals differ, None if they are equal, or False if the solver gives up."""
    os.makedirs(folder, exist_ok=True)
    miter = os.path.join(folder, "single.aig")
    cex = os.path.join(folder, "single.cex")
    if os.path.exists(cex):
        os.remove(cex)
    inputs = aig.write(miter, [aig.exclusive(*pair)])
    result = subprocess.run(["yosys-abc", "-c", "&r %s; &put; dsat -C 1000000; write_cex -n %s" % (miter, cex)],
                            stdin=subprocess.DEVNULL, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                            timeout=600, env=dict(os.environ, TMPDIR="/tmp"))
    if "UNSATISFIABLE" in result.stdout:
        return None
    if "SATISFIABLE" not in result.stdout or not os.path.exists(cex):
        return False
    pattern = {}
    with open(cex) as stream:
        for line in stream:
            match = re.match(r"pi(\d+)@0=([01])", line.strip())
            if match:
                pattern[inputs[int(match.group(1))]] = int(match.group(2))
    return pattern


def prove(aig, pairs, folder):
    """Which pairs of literals the SAT sweeper proves equal. A first sweep with a low conflict limit settles most
    pairs in seconds. The few that are left, often XOR trees that the two netlists build otherwise, are rewritten
    and swept again with more conflicts."""
    os.makedirs(folder, exist_ok=True)
    proved = [False] * len(pairs)
    left = list(range(len(pairs)))
    for step, script in enumerate(("&fraig -x -C 10000", "&syn2; &dc2; &fraig -x -C 100000")):
        if not left:
            break
        miter = os.path.join(folder, "miter_%d.aig" % step)
        swept = os.path.join(folder, "swept_%d.aig" % step)
        aig.write(miter, [aig.exclusive(*pairs[index]) for index in left])
        with open(os.path.join(folder, "sweep_%d.log" % step), "w") as stream:
            subprocess.run(["yosys-abc", "-c", "&r %s; %s; &w %s" % (miter, script, swept)],
                           stdin=subprocess.DEVNULL, stdout=stream, stderr=subprocess.STDOUT, check=True,
                           timeout=1800, env=dict(os.environ, TMPDIR="/tmp"))
        with open(swept, "rb") as stream:
            header = stream.readline().split()
            if header[0] != b"aig" or int(header[3]) != 0 or int(header[4]) != len(left):
                raise SystemExit("unexpected sweep result %s" % header)
            results = [int(stream.readline()) == 0 for _ in left]
        for index, equal in zip(left, results):
            proved[index] = equal
        left = [index for index, equal in zip(left, results) if not equal]
    return proved


class Search:
    """Nets whose values fit a wanted function on its care set, by a first look at 256 patterns and then all."""

    def __init__(self, aig, base, base_literals, base_nets, eco, eco_literals):
        import numpy
        self.numpy = numpy
        self.names = []
        self.values = []
        for net in base_nets:
            self.names.append(("base", net))
            self.values.append(aig.value(base_literals.of(net)))
        for net, (name, _) in eco.driver.items():
            if eco.instances[name]["kind"] == "gate":
                self.names.append(("eco", net))
                self.values.append(aig.value(eco_literals.of(net)))
        self.words = numpy.array([[(v >> (64 * i)) & 0xFFFFFFFFFFFFFFFF for i in range(4)] for v in self.values],
                                 dtype=numpy.uint64)

    def head(self, value):
        return self.numpy.array([(value >> (64 * i)) & 0xFFFFFFFFFFFFFFFF for i in range(4)], dtype=self.numpy.uint64)

    def fitting(self, ones, zeros, inverted):
        """Nets that are 1 wherever ones is and 0 wherever zeros is, or the reverse if inverted."""
        words = ~self.words if inverted else self.words
        head_ones = self.head(ones)
        head_zeros = self.head(zeros)
        keep = ((head_ones & ~words) == 0).all(axis=1) & ((head_zeros & words) == 0).all(axis=1)
        found = []
        for index in self.numpy.nonzero(keep)[0]:
            value = self.values[index] ^ (MASK if inverted else 0)
            if ones & ~value == 0 and zeros & value == 0:
                found.append(self.names[index])
        return found


class Patch:
    """The new logic, as lines for the layout script: ECO nets that the layout has, or their inverses, or gates of
    the ECO netlist. A changed endpoint either takes its new cone whole or keeps its old signal and has it mended
    by one gate and a net found by search, whichever needs fewer cells."""

    FORMS = {"or": "OR2x2_ASAP7_75t_L", "and": "AND2x2_ASAP7_75t_L", "xor": "XOR2x1_ASAP7_75t_L"}
    TRIES = 40

    def __init__(self, aig, eco, eco_literals, base_literals, by_value, refused, inverter):
        self.aig = aig
        self.eco = eco
        self.eco_literals = eco_literals
        self.base_literals = base_literals
        self.by_value = by_value
        self.refused = refused
        self.inverter = inverter
        self.lines = []
        self.resolved = set()
        self.checks = []
        self.endpoints = {}
        self.cells = 0

    def match(self, net):
        value = self.aig.value(self.eco_literals.of(net))
        if not informative(value) or ("net", net) in self.refused:
            return None
        for inverted, key in ((False, value), (True, MASK & ~value)):
            base = self.by_value.get(key)
            if base is not None and ("match", net, base) not in self.refused:
                return base, inverted
        return None

    def operands(self, net):
        if net.startswith("base:") or net in self.resolved:
            return []
        source = self.eco.driver.get(net)
        if source is None or self.eco.instances[source[0]]["kind"] != "gate" or self.match(net):
            return []
        return [n for _, n in self.eco.inputs_of(source[0])]

    def cost(self, net):
        """Cells that building this net would add."""
        seen = set()
        stack = [net]
        cells = 0
        while stack:
            top = stack.pop()
            if top in seen or top in self.resolved or top.startswith("base:"):
                continue
            seen.add(top)
            source = self.eco.driver.get(top)
            if source is None or self.eco.instances[source[0]]["kind"] != "gate":
                continue
            cells += 1
            stack.extend(self.operands(top))
        return cells

    def describe(self, net):
        if net.startswith("base:"):
            return "net %s base %s" % (word(net), word(net[5:])), []
        source = self.eco.driver.get(net)
        if source is None:
            return "net %s port %s" % (word(net), word(net)), []
        name, pin = source
        instance = self.eco.instances[name]
        if instance["kind"] in ("register", "macro"):
            return "net %s %s %s %s" % (word(net), instance["kind"], word(name), word(pin)), []
        found = self.match(net)
        if found:
            base, inverted = found
            self.checks.append((("match", net, base),
                                (self.eco_literals.of(net), self.base_literals.of(base) ^ (1 if inverted else 0))))
            if inverted:
                return "net %s inverse %s %s" % (word(net), word(base), self.inverter), []
            return "net %s base %s" % (word(net), word(base)), []
        inputs = self.eco.inputs_of(name)
        pins = " ".join("%s %s" % (p, word(n)) for p, n in inputs)
        return "net %s gate %s %s {%s}" % (word(net), instance["master"], word(pin), pins), [n for _, n in inputs]

    def resolve(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.resolved:
                stack.pop()
                continue
            line, operands = self.describe(top)
            pending = [n for n in operands if n not in self.resolved]
            if pending:
                stack.extend(pending)
                continue
            self.lines.append(line)
            self.resolved.add(top)
            if line.split()[2] in ("gate", "inverse"):
                self.cells += 1
            stack.pop()

    def literal(self, net):
        if net.startswith("base:"):
            return self.base_literals.of(net[5:])
        return self.eco_literals.of(net)

    def endpoint(self, point, new, old, search):
        """Build an endpoint's new signal the cheaper way."""
        best = (self.cost(new), None)
        if old is not None:
            new_value = self.aig.value(self.eco_literals.of(new))
            old_value = self.aig.value(self.base_literals.of(old))
            wanted = []
            if old_value & ~new_value == 0:
                wanted.append(("or", new_value & ~old_value, MASK & ~new_value))
            if new_value & ~old_value == 0:
                wanted.append(("and", new_value, old_value & ~new_value))
            difference = new_value ^ old_value
            wanted.append(("xor", difference, MASK & ~difference))
            for form, ones, zeros in wanted:
                if ("form", point, form) in self.refused:
                    continue
                for inverted in (False, True):
                    options = []
                    for kind, net in search.fitting(ones, zeros, inverted):
                        name = "base:" + net if kind == "base" else net
                        options.append((0 if kind == "base" else self.cost(name), name))
                    for extra, name in sorted(options)[:self.TRIES]:
                        cells = 1 + extra + (1 if inverted else 0)
                        if cells < best[0]:
                            best = (cells, (form, name, inverted))
        if best[1] is None:
            self.resolve(new)
            self.endpoints[point] = new
            return
        form, name, inverted = best[1]
        self.resolve(name)
        self.resolve("base:" + old)
        term = name
        literal = self.literal(name)
        if inverted:
            term = "inverse:" + name
            if term not in self.resolved:
                self.lines.append("net %s gate %s Y {A %s}" % (word(term), self.inverter, word(name)))
                self.resolved.add(term)
                self.cells += 1
            literal ^= 1
        mended = "mended:%s/%s" % (point[1], point[2])
        self.lines.append("net %s gate %s Y {A %s B %s}" % (word(mended), self.FORMS[form], word("base:" + old), word(term)))
        self.resolved.add(mended)
        self.cells += 1
        old_literal = self.base_literals.of(old)
        built = {"or": self.aig.disjoin, "and": self.aig.conjoin, "xor": self.aig.exclusive}[form](old_literal, literal)
        self.checks.append((("form", point, form), (self.eco_literals.of(new), built)))
        self.endpoints[point] = mended


def endpoints(netlist):
    """Every pin whose signal the layout must keep: register and memory inputs and output ports."""
    points = {}
    for name, instance in netlist.instances.items():
        if instance["kind"] in ("register", "macro"):
            for pin, (direction, net) in instance["pins"].items():
                if direction == "input":
                    points[(instance["kind"], name, pin)] = net
    for port in netlist.outputs:
        points[("port", port, "")] = port
    return points


def clock_root(netlist, net):
    """The clock port behind a register's clock pin, through buffers and clock gates."""
    while net in netlist.driver:
        name, _ = netlist.driver[net]
        instance = netlist.instances[name]
        if instance["kind"] == "clock_gate":
            net = instance["pins"]["CLK"][1]
        elif instance["kind"] == "gate" and len(netlist.inputs_of(name)) == 1:
            net = netlist.inputs_of(name)[0][1]
        else:
            raise SystemExit("clock net %s is driven by %s" % (net, name))
    return net


def informative(value):
    return LEAST_ONES <= value.bit_count() <= PATTERNS - LEAST_ONES


def word(text):
    return "{%s}" % text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="the netlist of the base's routed database")
    parser.add_argument("eco", help="the ECO's synthesized netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--ignore-ports", nargs="*", default=[], help="outputs that the layout rewires, such as scan")
    parser.add_argument("--hold-cells", nargs=2, default=["INVx1_ASAP7_75t_L", "AO22x1_ASAP7_75t_L"],
                        help="inverter and AND-OR cells of the enable that replaces a clock gate")
    parser.add_argument("--work", required=True, help="folder for the proofs")
    parser.add_argument("--out", required=True, help="the changes, as Tcl lists for the ECO script")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    base = Netlist(arguments.base, cells)
    eco = Netlist(arguments.eco, cells)
    os.makedirs(arguments.work, exist_ok=True)

    base_points = endpoints(base)
    eco_points = endpoints(eco)
    base_owners = {p[1] for p in base_points if p[0] != "port"}
    eco_owners = {p[1] for p in eco_points if p[0] != "port"}
    removed = sorted(base_owners - eco_owners)
    added = sorted(eco_owners - base_owners)
    if any(base.instances[name]["kind"] != "register" for name in removed) or \
            any(eco.instances[name]["kind"] != "register" for name in added):
        raise SystemExit("the ECO removes %s and adds %s: only registers may come and go" % (removed[:5], added[:5]))

    # A new register behind a clock gate is clocked from the free-running clock, and its enable goes into its data
    # as AO22(enable, data, !enable, value), with the value taken from QN through an inverter.
    inverter, and_or = arguments.hold_cells
    new_registers = []
    for name in added:
        instance = eco.instances[name]
        clock = instance["pins"]["CLK"][1]
        data = instance["pins"]["D"][1]
        source = eco.driver.get(clock)
        if source and eco.instances[source[0]]["kind"] == "clock_gate":
            enable = eco.instances[source[0]]["pins"]["ENA"][1]
            prefix = "eco_hold_%d" % len(new_registers)
            extra = [
                (prefix + "_value", inverter, {"A": eco_output(eco, name)}),
                (prefix + "_disable", inverter, {"A": enable}),
                (prefix + "_data", and_or, {"A1": enable, "A2": data, "B1": prefix + "_disable", "B2": prefix + "_value"}),
            ]
            for net, master, pins in extra:
                eco.instances[net] = {"master": master, "name": net, "kind": "gate",
                                      "pins": dict([("Y", ("output", net))] + [(p, ("input", n)) for p, n in pins.items()])}
                eco.driver[net] = (net, "Y")
            data = prefix + "_data"
        new_registers.append((name, instance["master"], clock_root(eco, clock), data))

    aig = Aig()
    base_literals = Literals(base, aig)
    eco_literals = Literals(eco, aig)
    for net in list(base.driver) + base.inputs:
        base_literals.of(net)
    for net in list(eco.driver) + eco.inputs:
        eco_literals.of(net)
    aig.simulate()

    # registers that came or went, and endpoints whose function changed: by simulation where it tells them apart,
    # else by the SAT sweeper
    ignored = [re.compile(re.escape(p).replace(r"\*", ".*") + r"(\[\d+\])?$") for p in arguments.ignore_ports]
    changed = []
    unsure = []
    for point, net in sorted(eco_points.items()):
        if point[1] in added or (point[0] == "port" and any(p.match(point[1]) for p in ignored)):
            continue
        if point not in base_points:
            raise SystemExit("%s %s/%s is new" % point)
        pair = (base_literals.of(base_points[point]), eco_literals.of(net))
        if pair[0] == pair[1]:
            continue
        if aig.value(pair[0]) != aig.value(pair[1]):
            changed.append(point)
        else:
            unsure.append((point, pair))
    proved = prove(aig, [pair for _, pair in unsure], arguments.work)
    changed += [point for (point, _), equal in zip(unsure, proved) if not equal]
    changed.sort()
    print("endpoints: %d differ in simulation, %d more by proof, %d proved equal" %
          (len(changed) - proved.count(False), proved.count(False), proved.count(True)))
    regated = [p for p in changed if p[0] == "register" and p[2] == "CLK"]
    if regated:
        raise SystemExit("the clock or its gate changes at %s: not handled" % ", ".join(p[1] for p in regated[:5]))

    # Counterexamples of the endpoints that only the proof told apart become the first patterns, so that the
    # search sees where they differ.
    patterns = []
    for (point, pair), equal in zip(unsure, proved):
        if not equal:
            pattern = counterexample(aig, pair, os.path.join(arguments.work, "counterexample"))
            if pattern:
                patterns.append(pattern)
    aig.simulate(patterns)

    # The patch is built and its reuse of base nets and its mended endpoints are proved. A counterexample of what
    # fails a proof joins the patterns, which sets that choice aside, and the patch is built again.
    refused = set()
    strikes = defaultdict(int)
    for attempt in range(12):
        base_nets = sorted((n for n in base.driver if n not in base.outputs), key=lambda n: (base.buffered(n), n))
        by_value = {}
        for net in base_nets:
            value = aig.value(base_literals.of(net))
            if informative(value):
                by_value.setdefault(value, net)
        search = Search(aig, base, base_literals, base_nets, eco, eco_literals)
        patch = Patch(aig, eco, eco_literals, base_literals, by_value, refused, inverter)
        for point in changed:
            patch.endpoint(point, eco_points[point], base_points[point], search)
        for name, master, clock, data in new_registers:
            patch.resolve(data)
        proved = prove(aig, [pair for _, pair in patch.checks], os.path.join(arguments.work, "patch"))
        failed = 0
        for (key, pair), equal in zip(patch.checks, proved):
            if equal:
                continue
            pattern = counterexample(aig, pair, os.path.join(arguments.work, "counterexample"))
            if pattern is None:
                continue
            failed += 1
            if pattern is False:
                refused.add(key)
            else:
                patterns.append(pattern)
            # A net that keeps meeting lookalikes is built from its gate instead.
            if key[0] == "match":
                strikes[key[1]] += 1
                if strikes[key[1]] > 1:
                    refused.add(("net", key[1]))
        print("patch %d: %d cells, %d proofs, %d failed" % (attempt, patch.cells, len(proved), failed))
        if not failed:
            break
        if len(patterns) > PATTERNS:
            raise SystemExit("too many counterexamples")
        aig.simulate(patterns)
    else:
        raise SystemExit("the patch could not be proved")

    with open(arguments.out, "w") as out:
        for line in patch.lines:
            out.write(line + "\n")
        for name, master, clock, data in new_registers:
            out.write("register %s %s %s %s\n" % (word(name), master, word(clock), word(data)))
        for point in changed:
            kind, name, pin = point
            out.write("endpoint %s %s %s %s\n" % (kind, word(name), word(pin), word(patch.endpoints[point])))
    lines = patch.lines

    kinds = defaultdict(int)
    for line in lines:
        kinds[line.split()[2]] += 1
    print("registers: %d added (%s), %d in the base alone (%s)" % (len(added), " ".join(added), len(removed), " ".join(removed)))
    print("changed endpoints: %d (%s)" % (len(changed), " ".join("%s/%s" % (n, p) for _, n, p in changed)))
    print("nets of the patch: %s" % ", ".join("%d %s" % (count, kind) for kind, count in sorted(kinds.items())))
    return 0


def eco_output(netlist, name):
    for pin, (direction, net) in netlist.instances[name]["pins"].items():
        if direction == "output":
            return net
    raise SystemExit("%s has no output" % name)


if __name__ == "__main__":
    sys.exit(main())
