#!/usr/bin/env python3
"""Write the design JSON of a patched copy of the tree, with its paths taken from the project's root."""

import argparse
import json
import os


def moved(value, root):
    if isinstance(value, list):
        return [moved(item, root) for item in value]
    return os.path.join(root, value) if isinstance(value, str) else value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tree", help="the copy, as a path from the project's root")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(os.path.join(arguments.tree, "design.json")) as stream:
        design = json.load(stream)
    for key in ("files", "inc", "spec", "model"):
        design[key] = moved(design[key], arguments.tree)
    for key in ("files", "inc", "data"):
        design["bench"][key] = moved(design["bench"][key], arguments.tree)
    design["flow"]["sdc"] = moved(design["flow"]["sdc"], arguments.tree)
    with open(arguments.out, "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")


if __name__ == "__main__":
    main()
