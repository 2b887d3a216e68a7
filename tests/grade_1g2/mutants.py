#!/usr/bin/env python3
"""Mutants of the lines that the 1.2 GHz grade's egress port changes, run against the egress bench."""

import argparse
import concurrent.futures
import difflib
import os
import re
import shlex
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "mutants"))
from changed_lines import Mutant, added_lines, apply, changed_lines  # noqa: E402

KEYWORDS = {"assign", "if", "begin", "end", "for", "int", "posedge", "always_ff", "always_comb", "logic"}
STATEMENT = re.compile(r"^\s*(assign\s+\w+\s*=|\w+(\[\w+\])?\s*<?=|(end else )?if\s*\()")
PRIMARY = re.compile(r"(?<![\w'~])([a-z_][a-z_0-9]*)(\[[^\]]*\])?")


def patch_text(base_path, grade_path):
    with open(base_path) as handle:
        base = handle.readlines()
    with open(grade_path) as handle:
        grade = handle.readlines()
    return "".join(difflib.unified_diff(base, grade, "a/" + grade_path, "b/" + grade_path, n=0))


def operands(line, parameters):
    """Operands on the right of a statement or in a condition, with their spans."""
    start = line.index("<=") + 2 if "<=" in line else line.index("=") + 1 if "=" in line else line.index("(")
    for match in PRIMARY.finditer(line, start):
        name = match.group(1)
        if name in KEYWORDS or name in parameters or name == "i":
            continue
        yield match


def line_mutants(number, line, parameters):
    """Mutants of one line, as (label, original, mutated)."""
    stripped = line.strip()
    concatenation = "{" in line and "{SELECT_COPIES" not in line
    for match in operands(line, parameters):
        text = match.group(0)
        label = "%s%s" % (match.group(1), "_" + re.sub(r"\W+", "", match.group(2)) if match.group(2) else "")
        head, tail = line[:match.start()], line[match.end():]
        negated = line[match.start() - 1] == "!" if match.start() > 0 else False
        if negated:
            yield "%s_kept" % label, line, head[:-1] + text + tail
        else:
            yield "%s_inverted" % label, line, head + "~" + text + tail
        if not concatenation and not negated:
            replicated = head.count("{") > head.count("}")
            zero, one = ("1'b0", "1'b1") if replicated else ("'0", "'1")
            yield "%s_stuck0" % label, line, head + zero + tail
            yield "%s_stuck1" % label, line, head + one + tail
    for operator, replacement, label in (("||", "&&", "or_and"), ("&&", "||", "and_or")):
        for index in [m.start() for m in re.finditer(re.escape(operator), line)]:
            yield "%s%d" % (label, index), line, line[:index] + replacement + line[index + 2:]
    ternary = re.match(r"^(.*\?\s*)(\S+)(\s*:\s*)([^;]+)(;.*)$", line)
    if ternary:
        yield "branches_swapped", line, ternary.group(1) + ternary.group(4) + ternary.group(3) + ternary.group(2) + ternary.group(5)
    if concatenation:
        fields = re.match(r"^(.*\{)([^}]*)(\}.*)$", line)
        names = [name.strip() for name in fields.group(2).split(",")]
        for k in range(len(names) - 1):
            swapped = names[:k] + [names[k + 1], names[k]] + names[k + 2:]
            yield "fields_%d_swapped" % k, line, fields.group(1) + ", ".join(swapped) + fields.group(3)
    if re.match(r"^(end else )?if \(", stripped):
        condition = re.match(r"^(\s*(?:end else )?if \()(.*)(\) begin.*)$", line)
        yield "condition_true", line, condition.group(1) + "1'b1" + condition.group(3)


def mutants(grade_path, added):
    with open(grade_path) as handle:
        lines = handle.read().split("\n")
    parameters = set(re.findall(r"localparam\s+int\s+(\w+)", "\n".join(lines)))
    source = "\n".join(lines)
    for number in sorted(added):
        line = lines[number - 1]
        if not STATEMENT.match(line):
            continue

        # the following lines join the text to mutate until it occurs once in the file
        following = ""
        while source.count(line + following) > 1:
            following += "\n" + lines[number + following.count("\n")]
        for label, original, mutated in line_mutants(number, line, parameters):
            if mutated != original:
                yield Mutant("line%d_%s" % (number, label), grade_path, original + following, mutated + following)


def run_bench(simulator, files, seed, log):
    command = shlex.split(simulator) + ["-f", files, "--seed", str(seed), "+seed=%d" % seed]
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=300)
            returncode = result.returncode
        except subprocess.TimeoutExpired:
            return "hang"
    with open(log, errors="replace") as handle:
        text = handle.read()
    if " cycles: " not in text:
        return "no run"
    if returncode != 0:
        return "exit %d" % returncode
    if "egress bench passed" not in text:
        return "no pass"
    return "pass"


def evaluate(mutant, arguments):
    folder = os.path.join(arguments.work, mutant.name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    grade = os.path.join(folder, "egress_port.sv")
    with open(mutant.path) as handle:
        source = handle.read()
    with open(grade, "w") as handle:
        handle.write(apply(mutant, source) if mutant.original else source)
    files = os.path.join(folder, "files.f")
    with open(arguments.files) as handle:
        listed = [line.strip() for line in handle if line.strip()]
    with open(files, "w") as handle:
        for line in listed:
            handle.write((grade if os.path.basename(line) == "egress_port.sv" else line) + "\n")
    for seed in arguments.seeds:
        outcome = run_bench(arguments.simulator, files, seed, os.path.join(folder, "seed%d.log" % seed))
        if outcome != "pass":
            mutant.runs.append(("seed %d" % seed, outcome))
    return mutant


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True, help="simulator command that runs the bench from a file list")
    parser.add_argument("--base", required=True, help="the base's egress port")
    parser.add_argument("--grade", required=True, help="the grade's egress port")
    parser.add_argument("--files", required=True, help="the bench's file list, with the grade's egress port in it")
    parser.add_argument("--work", required=True, help="folder for the copies and logs")
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2])
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--equivalent", help="mutants that no input sequence tells apart, each with its reason")
    arguments = parser.parse_args()
    arguments.work = os.path.abspath(arguments.work)
    arguments.jobs = max(1, min(arguments.jobs, 4))
    os.makedirs(arguments.work, exist_ok=True)

    patch = os.path.join(arguments.work, "grade.patch")
    with open(patch, "w") as handle:
        handle.write(patch_text(arguments.base, arguments.grade))
    added = added_lines(patch).get(arguments.grade, set())
    items = list(mutants(arguments.grade, added))

    # a name may repeat where one line holds a signal twice, and each mutant needs a folder of its own
    seen = {}
    for mutant in items:
        seen[mutant.name] = seen.get(mutant.name, 0) + 1
        if seen[mutant.name] > 1:
            mutant.name = "%s_%d" % (mutant.name, seen[mutant.name])
    for mutant in items:
        with open(mutant.path) as handle:
            source = handle.read()
        outside = changed_lines(source, apply(mutant, source)) - added
        if outside:
            print("ERROR: %s changes line %s, which the grade does not add" % (mutant.name, sorted(outside)))
            return 2

    # the unmutated grade must pass
    reference = evaluate(Mutant("unmutated", arguments.grade, "", ""), arguments)
    if reference.runs:
        print("ERROR: the unmutated grade fails: %s" % ", ".join("%s (%s)" % run for run in reference.runs))
        return 2

    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda mutant: evaluate(mutant, arguments), items))

    broken = [mutant.name for mutant in results if ("seed %d" % arguments.seeds[0], "no run") in mutant.runs]
    if broken:
        print("ERROR: mutants that do not build or run: %s" % ", ".join(broken))
        return 2

    # Equivalent mutants are listed with the reason that no input sequence tells them apart. A listed mutant that
    # is killed, or that no longer exists, fails the run, so the list follows the design.
    equivalent = {}
    if arguments.equivalent:
        for line in open(arguments.equivalent):
            if line.strip() and not line.startswith("#"):
                name, reason = line.split(None, 1)
                equivalent[name] = reason.strip()
    survivors = 0
    listed = 0
    for mutant in results:
        caught = ", ".join("%s (%s)" % run for run in mutant.runs)
        if not mutant.runs and mutant.name in equivalent:
            print("%-40s %-9s %s" % (mutant.name, "equivalent", equivalent[mutant.name]))
            listed += 1
            continue
        print("%-40s %-9s %s" % (mutant.name, "killed" if mutant.runs else "survived", caught))
        survivors += not mutant.runs
    stale = sorted(set(equivalent) - {mutant.name for mutant in results if not mutant.runs})
    if stale:
        print("ERROR: listed as equivalent but killed or gone: %s" % ", ".join(stale))
        return 2
    print("%d mutants of %d changed lines: %d killed, %d equivalent as listed, %d left" % (
        len(results), len(added), len(results) - survivors - listed, listed, survivors))
    return 1 if survivors else 0


if __name__ == "__main__":
    sys.exit(main())
