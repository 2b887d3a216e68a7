#!/usr/bin/env python3
"""Print the sign-off verdict of each run folder, or that it has none."""

import json
import os
import sys


def main():
    for folder in sys.argv[1:]:
        path = os.path.join(folder, "report.json")
        name = os.path.basename(folder.rstrip("/"))
        if not os.path.exists(path):
            print("%-24s no verdict: the sign-off command did not run" % name)
            continue
        report = json.load(open(path))
        bars = "release bars" if report.get("release") else "working bars"
        failed = ["%s %s" % (name, check["status"]) for name, check in report["checks"].items()
                  if check["status"] not in ("pass", "n/a")]
        print("%-24s SIGNOFF %s with the %s%s" % (name, report["verdict"], bars,
                                                  "; not passed: " + ", ".join(failed) if failed else ""))


if __name__ == "__main__":
    main()
