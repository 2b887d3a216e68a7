#!/usr/bin/env python3
"""Mutants of the RTL lines that the metal-fix revision changes, run against the testbench of its tree, or with
--derivative, of every line of a derivative's modules (rtl/tall) that differs from the module in rtl/."""

import argparse
import concurrent.futures
import csv
import difflib
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from dataclasses import dataclass, field


@dataclass
class Mutant:
    name: str
    path: str
    original: str
    mutated: str
    runs: list = field(default_factory=list)
    failed_to_build: bool = False


def id_mutants(value=0xCB1D0102, path="rtl/axil_regs.sv"):
    original = "ID_VALUE = 32'h%04X_%04X;" % (value >> 16, value & 0xFFFF)
    for bit in range(32):
        flipped = value ^ (1 << bit)
        text = "32'h%04X_%04X" % (flipped >> 16, flipped & 0xFFFF)
        yield Mutant("id_bit%d" % bit, path, original, "ID_VALUE = %s;" % text)


REGISTER = "    if (reset) begin\n      auto_switch <= 1'b1;\n    end else if (write_control && write_strobe[0]) begin\n" \
           "      auto_switch <= write_data[4];"


def register_mutant(name, original, mutated):
    return Mutant(name, "rtl/axil_regs.sv", REGISTER, REGISTER.replace(original, mutated, 1))


STANDBY_READY = "assign standby_ready = read_valid && !read_at_threshold && !pn_last && auto_switch;"
READ_STANDBY = "&& read_valid && read_at_threshold && auto_switch;"


def term_mutants(prefix, line, terms):
    for term in terms:
        label = term.lstrip("!")
        inverted = label if term.startswith("!") else "!" + term
        for suffix, replacement in (("inverted", inverted), ("stuck0", "1'b0"), ("stuck1", "1'b1")):
            mutated = re.sub(r"(?<![\w!])%s(?!\w)" % re.escape(term), replacement, line, count=1)
            yield Mutant("%s_%s_%s" % (prefix, label, suffix), "rtl/sa_context.sv", line, mutated)


def mutants():
    # register file
    yield register_mutant("auto_switch_reset_value", "auto_switch <= 1'b1;", "auto_switch <= 1'b0;")
    yield register_mutant("auto_switch_reset_lost", "if (reset) begin", "if (1'b0) begin")
    yield register_mutant("auto_switch_reset_stuck1", "if (reset) begin", "if (1'b1) begin")
    yield register_mutant("auto_switch_reset_inverted", "if (reset) begin", "if (!reset) begin")
    yield register_mutant("write_control_inverted", "(write_control &&", "(!write_control &&")
    yield register_mutant("write_control_stuck0", "(write_control &&", "(1'b0 &&")
    yield register_mutant("write_control_stuck1", "(write_control &&", "(1'b1 &&")
    yield register_mutant("write_strobe0_inverted", "&& write_strobe[0])", "&& !write_strobe[0])")
    yield register_mutant("write_strobe0_stuck0", "&& write_strobe[0])", "&& 1'b0)")
    yield register_mutant("write_strobe0_stuck1", "&& write_strobe[0])", "&& 1'b1)")
    yield register_mutant("write_strobe_bit1", "&& write_strobe[0])", "&& write_strobe[1])")
    yield register_mutant("write_enable_or", "(write_control && write_strobe[0])", "(write_control || write_strobe[0])")
    yield register_mutant("write_data4_inverted", "<= write_data[4];", "<= !write_data[4];")
    yield register_mutant("write_data4_stuck0", "<= write_data[4];", "<= 1'b0;")
    yield register_mutant("write_data4_stuck1", "<= write_data[4];", "<= 1'b1;")
    yield register_mutant("write_data_bit3", "<= write_data[4];", "<= write_data[3];")
    yield register_mutant("write_data_bit5", "<= write_data[4];", "<= write_data[5];")
    yield Mutant("auto_switch_clock_axi", "rtl/axil_regs.sv", "always_ff @(posedge core_clk) begin",
                 "always_ff @(posedge clk) begin")

    read = "ADDRESS_CONTROL: read_value = {27'd0, auto_switch, port_enable};"
    yield Mutant("read_bit_inverted", "rtl/axil_regs.sv", read, read.replace(" auto_switch,", " !auto_switch,"))
    yield Mutant("read_bit_stuck0", "rtl/axil_regs.sv", read, read.replace(" auto_switch,", " 1'b0,"))
    yield Mutant("read_bit_stuck1", "rtl/axil_regs.sv", read, read.replace(" auto_switch,", " 1'b1,"))
    yield Mutant("read_bit5_stuck1", "rtl/axil_regs.sv", read, read.replace("27'd0", "27'd1"))
    yield from id_mutants()

    # top level
    yield Mutant("core_clk_axi", "rtl/camera_bridge.sv", ".core_clk(clk),", ".core_clk(axi_clk),")
    yield Mutant("sa_auto_switch_stuck0", "rtl/camera_bridge.sv", "    .pn_threshold(pn_threshold),\n    .auto_switch(auto_switch),\n    .exhausted(",
                 "    .pn_threshold(pn_threshold),\n    .auto_switch(1'b0),\n    .exhausted(")
    yield Mutant("sa_auto_switch_stuck1", "rtl/camera_bridge.sv", "    .pn_threshold(pn_threshold),\n    .auto_switch(auto_switch),\n    .exhausted(",
                 "    .pn_threshold(pn_threshold),\n    .auto_switch(1'b1),\n    .exhausted(")

    # lookup decisions
    yield from term_mutants("standby_ready", STANDBY_READY, ["read_valid", "!read_at_threshold", "!pn_last", "auto_switch"])
    yield from term_mutants("read_standby", READ_STANDBY, ["read_valid", "read_at_threshold", "auto_switch"])


# mutants proved to change no output, by name, with the reason. the script fails if the testbench catches one
EQUIVALENT = {}


# derivative: the statements of the lines that differ from rtl/, with their operands inverted or stuck, their
# operators swapped, their constants flipped and their branches exchanged
KEYWORDS = {"assign", "if", "else", "begin", "end", "posedge", "always_ff", "always_comb", "logic", "int", "for"}
OPERAND = re.compile(r"(?<![\w'.])([a-z_][a-z_0-9]*(?:\.[a-z_0-9]+)?)(\[[^\]\[]*\])?")
STATEMENT = re.compile(r"^\s*(assign\s+\w+\s*=|\w+(\[[^\]]*\])?\s*<=|(end else )?if\s*\(|[A-Z_]+:\s*\w+\s*=|"
                       r"&&|\|\||\.\w+\(|\|?\w+, \w+\};)")
SWAPS = (("&&", "||", "and_or"), ("||", "&&", "or_and"), ("==", "!=", "equal_unequal"), (">=", ">", "at_least_above"),
         ("^", "|", "xor_or"))
ENUMS = ("READ_ACTIVE", "READ_STANDBY", "READ_AGAIN")


def expression_start(line):
    """Where the expression of a statement line starts."""
    stripped = line.lstrip()
    if stripped.startswith(("&&", "||", "|")) or re.match(r"^\w+, \w+\};", stripped):
        return len(line) - len(stripped)
    if "<=" in line:
        return line.index("<=") + 2
    if re.match(r"^\s*(end else )?if\s*\(", line) or stripped.startswith("."):
        return line.index("(") + 1
    return line.index("=") + 1


def statement_mutants(line):
    """Mutants of one statement line, as (label, mutated)."""
    start = expression_start(line)
    concatenation = line.count("{") > line.count("{{") and "'(" not in line
    for match in OPERAND.finditer(line, start):
        name = match.group(1)
        if name in KEYWORDS:
            continue
        text = match.group(0)
        label = re.sub(r"\W+", "_", text).strip("_")
        head, tail = line[:match.start()], line[match.end():]
        if head.endswith("!"):
            yield "%s_kept" % label, head[:-1] + text + tail
        else:
            yield "%s_inverted" % label, head + "~" + text + tail
            if not concatenation:
                yield "%s_stuck0" % label, head + "'0" + tail
                yield "%s_stuck1" % label, head + "'1" + tail
    for operator, replacement, label in SWAPS:
        pattern = re.escape(operator) if operator != "^" else r"\^(?=\s)"
        for match in re.finditer(pattern, line[start:]):
            index = start + match.start()
            if operator == ">=" and line[index - 1] == "<":
                continue
            yield "%s%d" % (label, index), line[:index] + replacement + line[index + len(operator):]
    for constant, replacement in (("1'b1", "1'b0"), ("1'b0", "1'b1"), ("2'b01", "2'b10")):
        for match in re.finditer(re.escape(constant), line[start:]):
            index = start + match.start()
            yield "constant%d" % index, line[:index] + replacement + line[index + len(constant):]
    for position, value in enumerate(ENUMS):
        for match in re.finditer(r"\b%s\b" % value, line[start:]):
            index = start + match.start()
            other = ENUMS[(position + 1) % len(ENUMS)]
            yield "%s_to_%s" % (value.lower(), other.lower()), line[:index] + other + line[index + len(value):]
    ternary = re.match(r"^(.*\?\s+)(.+?)(\s+:\s+)([^;]+)(;.*)$", line)
    if ternary:
        yield "branches_swapped", ternary.group(1) + ternary.group(4) + ternary.group(3) + ternary.group(2) + ternary.group(5)
    condition = re.match(r"^(\s*(?:end else )?if \()(.*)(\) begin.*)$", line)
    if condition and ("&&" in condition.group(2) or "||" in condition.group(2)):
        yield "condition_true", condition.group(1) + "1'b1" + condition.group(3)
        yield "condition_false", condition.group(1) + "1'b0" + condition.group(3)


def output_port(lines, number, folder):
    """Whether the port connection on line number is of an output of the instantiated module."""
    port = re.match(r"^\s*\.(\w+)\(", lines[number]).group(1)
    for index in range(number, -1, -1):
        instance = re.match(r"^\s*(\w+)\s+(?:#\(.*\)\s+)?u_\w+\s*\($", lines[index])
        if instance:
            module = instance.group(1) + ".sv"
            path = os.path.join(folder, module) if os.path.exists(os.path.join(folder, module)) else os.path.join("rtl", module)
            with open(path) as handle:
                return re.search(r"^\s*output\s+.*\b%s\b" % port, handle.read(), re.M) is not None
    return False


def derivative_mutants(folder):
    """Mutants of the lines of each module in folder that differ from the module of that name in rtl/."""
    for name in sorted(os.listdir(folder)):
        path = os.path.join(folder, name)
        with open(os.path.join("rtl", name)) as handle:
            base = handle.read().split("\n")
        with open(path) as handle:
            source = handle.read()
        lines = source.split("\n")
        matcher = difflib.SequenceMatcher(None, base, lines, autojunk=False)
        changed = sorted(number for tag, _, _, first, last in matcher.get_opcodes() if tag != "equal"
                         for number in range(first, last))
        for number in changed:
            line = lines[number]
            if line.lstrip().startswith("//"):
                continue
            found = re.search(r"ID_VALUE = 32'h([0-9A-F]{4})_([0-9A-F]{4});", line)
            if found:
                for mutant in id_mutants(int(found.group(1) + found.group(2), 16), path):
                    mutant.name = "%s_%s" % (name[:-3], mutant.name)
                    yield mutant
                continue
            variants = []
            if "posedge core_clk" in line:
                variants.append(("clock_axi", line.replace("core_clk", "clk")))
            elif re.match(r"^\s*\.\w+\(", line) and output_port(lines, number, folder):
                continue
            elif STATEMENT.match(line):
                variants.extend(statement_mutants(line))

            # the following lines join the text to mutate until it occurs once in the file
            following = ""
            while source.count(line + following) > 1:
                following += "\n" + lines[number + 1 + following.count("\n")]
            for label, mutated in variants:
                if mutated != line:
                    yield Mutant("%s_line%d_%s" % (name[:-3], number + 1, label), path, line + following,
                                 mutated + following)


def added_lines(patch_path):
    """Line numbers, in the patched file, of every line that the patch adds, by file."""
    added = {}
    current = None
    number = 0
    previous = ""
    with open(patch_path) as handle:
        for line in handle:
            header = line.startswith("+++ ") and previous.startswith("--- ")
            previous = line
            if header:
                current = line[4:].strip().split("\t")[0]
                current = current[2:] if current.startswith("b/") else current
                added.setdefault(current, set())
            elif line.startswith("@@"):
                number = int(re.match(r"@@ -\S+ \+(\d+)", line).group(1))
            elif current is not None and line.startswith("+"):
                added[current].add(number)
                number += 1
            elif current is not None and line.startswith(" "):
                number += 1
    return added


def apply(mutant, source):
    count = source.count(mutant.original)
    if count != 1:
        raise ValueError("%s: the text to mutate occurs %d times in %s" % (mutant.name, count, mutant.path))
    mutated = source.replace(mutant.original, mutant.mutated)
    if mutated == source:
        raise ValueError("%s: the mutation changes nothing" % mutant.name)
    return mutated


def changed_lines(source, mutated):
    matcher = difflib.SequenceMatcher(None, source.splitlines(), mutated.splitlines(), autojunk=False)
    lines = set()
    for tag, first, last, _, _ in matcher.get_opcodes():
        if tag != "equal":
            lines.update(range(first + 1, max(last, first + 1) + 1))
    return lines


def check_list(tree, items, patch, equivalent=EQUIVALENT):
    added = added_lines(patch) if patch else None
    names = set()
    problems = []
    for mutant in items:
        if mutant.name in names:
            problems.append("%s: listed twice" % mutant.name)
        names.add(mutant.name)
        with open(os.path.join(tree, mutant.path)) as handle:
            source = handle.read()
        try:
            mutated = apply(mutant, source)
        except ValueError as error:
            problems.append(str(error))
            continue
        if added is not None:
            outside = changed_lines(source, mutated) - added.get(mutant.path, set())
            if outside:
                problems.append("%s: the patch does not add line %s of %s" % (
                    mutant.name, ", ".join(str(line) for line in sorted(outside)), mutant.path))
    for name in equivalent:
        if name not in names:
            problems.append("%s: claimed equivalent but not in the list" % name)
    return problems


def bench_setup(tree, design_path="design.json"):
    with open(os.path.join(tree, design_path)) as handle:
        design = json.load(handle)
    models = sorted(os.path.join("sim", name) for name in os.listdir(os.path.join(tree, "sim")) if name.endswith(".sv"))
    runs = [entry.split() for entry in design["bench"]["plusargs"]]
    period = design["clocks"][0]["period_ns"]
    return design, models, runs, "+period_ns=%s" % ("%g" % period)


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs)


def build(simulator, tree, rtl, design, models, folder, log):
    files = [os.path.join(rtl, os.path.relpath(path, "rtl")) for path in design["files"]]
    files += [os.path.join(tree, path) for path in models + design["bench"]["files"]]
    includes = ["-I" + os.path.join(tree, name) for name in ("rtl", "tb", "model", "")]
    command = shlex.split(simulator) + [
        "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "--x-initial", "unique", "--x-assign", "unique", "--top-module", design["bench"]["top"],
        "-Mdir", folder, "-o", "bench", "-j", "1"] + includes + files
    with open(log, "w") as handle:
        handle.write(" ".join(shlex.quote(word) for word in command) + "\n")
        handle.flush()
        result = subprocess.run(command, cwd=tree, stdout=handle, stderr=subprocess.STDOUT)
    return result.returncode == 0 and os.path.exists(os.path.join(folder, "bench"))


def verdict(log, returncode, timed_out):
    if timed_out:
        return "hang"
    with open(log, errors="replace") as handle:
        lines = [line.rstrip("\n") for line in handle if not line.startswith("- ")]
    words = [line.strip() for line in lines if line.strip()]
    if returncode != 0:
        return "exit %d" % returncode
    if any("BENCH FAIL" in line or "%Error" in line or "Assertion failed" in line for line in words):
        return "fail"
    if not words or words[-1] != "BENCH PASS":
        return "no pass"
    return "pass"


def run_bench(binary, tree, plusargs, period, log, timeout):
    command = [binary, "+verilator+seed+1"] + plusargs + [period]
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=tree, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
            returncode, timed_out = result.returncode, False
        except subprocess.TimeoutExpired:
            returncode, timed_out = -1, True
    return verdict(log, returncode, timed_out)


def evaluate(mutant, arguments, setup, timeout):
    design, models, runs, period = setup
    folder = os.path.join(arguments.work, mutant.name)
    shutil.rmtree(folder, ignore_errors=True)
    rtl = os.path.join(folder, "rtl")
    shutil.copytree(os.path.join(arguments.tree, "rtl"), rtl)
    if mutant.path is not None:
        target = os.path.join(folder, mutant.path)
        with open(target) as handle:
            source = handle.read()
        with open(target, "w") as handle:
            handle.write(apply(mutant, source))

    objects = os.path.join(folder, "obj")
    if not build(arguments.simulator, arguments.tree, rtl, design, models, objects, os.path.join(folder, "build.log")):
        mutant.failed_to_build = True
        return mutant

    # a run that fails or hangs catches the mutant
    for plusargs in runs:
        name = run_name(plusargs)
        outcome = run_bench(os.path.join(objects, "bench"), arguments.tree, plusargs, period,
                            os.path.join(folder, "run.%s.log" % name), timeout)
        if outcome != "pass":
            mutant.runs.append((name, outcome))
    if not arguments.keep:
        shutil.rmtree(objects, ignore_errors=True)
    return mutant


def read_equivalent(path):
    listed = {}
    with open(path) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                name, reason = line.split(None, 1)
                listed[name] = reason.strip()
    return listed


def derivative_patch(folder):
    """The differences of the derivative's modules from rtl/, as a patch of the derivative's files."""
    text = ""
    for name in sorted(os.listdir(folder)):
        path = os.path.join(folder, name)
        with open(os.path.join("rtl", name)) as handle:
            base = handle.readlines()
        with open(path) as handle:
            derivative = handle.readlines()
        text += "".join(difflib.unified_diff(base, derivative, "a/" + path, "b/" + path, n=0))
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", default=os.environ.get("MUTANT_SIMULATOR"),
                        help="command that takes Verilator's options and builds a binary (or MUTANT_SIMULATOR)")
    parser.add_argument("--tree", default=os.environ.get("MUTANT_TREE"),
                        help="the patched tree (or MUTANT_TREE)")
    parser.add_argument("--work", required=True, help="folder for the copies, builds and logs")
    parser.add_argument("--patch", help="the revision's patch: every mutant must fall on a line that it adds")
    parser.add_argument("--derivative", help="a folder of modules, relative to the tree (rtl/tall): mutants of every "
                        "line that differs from the module of that name in rtl/, in place of the metal fix's list")
    parser.add_argument("--design", default="design.json", help="the design description, relative to the tree")
    parser.add_argument("--equivalent", help="with --derivative: mutants that no input sequence tells apart, each "
                        "with its reason")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--only", nargs="+", help="mutants to run, by name")
    parser.add_argument("--keep", action="store_true", help="keep the simulator's build of each mutant")
    parser.add_argument("--check", action="store_true", help="only check that every mutant applies")
    arguments = parser.parse_args()
    if not arguments.simulator or not arguments.tree:
        parser.error("the simulator command and the tree are needed")
    arguments.tree = os.path.abspath(arguments.tree)
    arguments.work = os.path.abspath(arguments.work)
    arguments.jobs = max(1, min(arguments.jobs, 4))

    equivalent = EQUIVALENT
    if arguments.derivative:
        os.chdir(arguments.tree)
        items = list(derivative_mutants(arguments.derivative))
        equivalent = read_equivalent(arguments.equivalent) if arguments.equivalent else {}
        patch = os.path.join(arguments.work, "derivative.patch")
        os.makedirs(arguments.work, exist_ok=True)
        with open(patch, "w") as handle:
            handle.write(derivative_patch(arguments.derivative))
        arguments.patch = patch
    else:
        items = list(mutants())

    # a name may repeat where one line holds a signal twice, and each mutant needs a folder of its own
    seen = {}
    for mutant in items:
        seen[mutant.name] = seen.get(mutant.name, 0) + 1
        if seen[mutant.name] > 1:
            mutant.name = "%s_%d" % (mutant.name, seen[mutant.name])
    problems = check_list(arguments.tree, items, arguments.patch, equivalent)
    if problems:
        for problem in problems:
            print("ERROR: %s" % problem)
        return 2
    if arguments.check:
        print("%d mutants apply" % len(items))
        return 0
    if arguments.only:
        unknown = set(arguments.only) - {mutant.name for mutant in items}
        if unknown:
            print("ERROR: no mutant named %s" % ", ".join(sorted(unknown)))
            return 2
        items = [mutant for mutant in items if mutant.name in arguments.only]
    os.makedirs(arguments.work, exist_ok=True)
    setup = bench_setup(arguments.tree, arguments.design)

    # the unmutated tree must pass every run, and sets the time limit of a run
    started = time.time()
    reference = evaluate(Mutant("unmutated", None, "", ""), arguments, setup, timeout=600)
    if reference.failed_to_build or reference.runs:
        print("ERROR: the unmutated tree %s: %s" % (
            "does not build" if reference.failed_to_build else "fails",
            ", ".join("%s (%s)" % run for run in reference.runs)))
        return 2
    timeout = 60 + 10 * (time.time() - started)
    print("unmutated tree: %d runs pass in %.0f s" % (len(setup[2]), time.time() - started))

    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda mutant: evaluate(mutant, arguments, setup, timeout), items))

    status = 0
    rows = []
    for mutant in results:
        caught = " ".join("%s (%s)" % run for run in mutant.runs)
        reason = equivalent.get(mutant.name, "")
        if mutant.failed_to_build:
            result = "does not build"
            status = 1
        elif mutant.runs and reason:
            result = "caught, but listed as equivalent"
            status = 1
        elif mutant.runs:
            result = "killed"
        elif reason:
            result = "equivalent"
        else:
            result = "survived"
            status = 1
        rows.append({"mutant": mutant.name, "file": mutant.path, "result": result, "caught by": caught,
                     "reason": reason})
        tests = [name.split(",")[0].replace("test=", "") for name, _ in mutant.runs]
        if len(tests) == len(setup[2]):
            tests = ["every run"]
        print("%-42s %-10s %s%s" % (mutant.name, result, " ".join(tests), ("  " + reason) if reason else ""))

    with open(os.path.join(arguments.work, "results.csv"), "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=["mutant", "file", "result", "caught by", "reason"])
        writer.writeheader()
        writer.writerows(rows)
    killed = sum(row["result"] == "killed" for row in rows)
    equivalent = sum(row["result"] == "equivalent" for row in rows)
    print("%d mutants: %d killed, %d equivalent, %d left" % (len(rows), killed, equivalent,
                                                           len(rows) - killed - equivalent))
    return status


if __name__ == "__main__":
    sys.exit(main())
