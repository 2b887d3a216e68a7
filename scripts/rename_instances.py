"""Renames instances of a netlist read from standard input, by pairs of names in a file, one pair a line."""

import re
import sys


def escaped(name):
    return name if re.match(r"^[A-Za-z_][\w$]*$", name) else "\\%s " % name


def main():
    with open(sys.argv[1]) as stream:
        pairs = [line.split() for line in stream if line.strip()]
    text = sys.stdin.read()
    for old, new in pairs:
        text, count = re.subn(r"(^\s*\w+\s+)%s(\s*\()" % re.escape(escaped(old).strip()), r"\g<1>%s\2" % escaped(new).replace("\\", "\\\\"),
                              text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"no instance {old}")
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
