#!/usr/bin/env python3
# =============================================================================
# worst_paths.py
# Worst path per path group from the sign-off's timing reports of one level
# =============================================================================
"""Prints, for each mode and corner of a sign-off run, the worst setup and
hold path of every path group in its setup.rpt and hold.rpt: group, slack in
ps, start and end point. Used for the excerpts in runs/. A report without
any path, or a path without its slack, is an error."""

import argparse
import pathlib
import re
import sys

PATH = re.compile(r"^Startpoint: (?P<start>\S+).*?^Endpoint: (?P<end>\S+).*?^Path Group: (?P<group>\S+(?: \S+)?)\s*$"
                  r".*?^\s*(?P<slack>-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)", re.S | re.M)


def worst_by_group(report):
    text = report.read_text()
    paths = list(PATH.finditer(text))
    starts = text.count("Startpoint:")
    if not paths or len(paths) != starts:
        raise SystemExit(f"{report}: {starts} paths, {len(paths)} read")
    worst = {}
    for path in paths:
        slack = float(path["slack"]) * 1000.0
        group = path["group"]
        if group not in worst or slack < worst[group][0]:
            worst[group] = (slack, path["start"], path["end"])
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", type=pathlib.Path, help="a level's sign-off folder")
    parser.add_argument("--corners", default="SS,FF")
    arguments = parser.parse_args()
    for mode in ("func", "shift"):
        for corner in arguments.corners.split(","):
            for side, name in (("setup", "setup.rpt"), ("hold", "hold.rpt")):
                report = arguments.signoff / "timing" / mode / corner / name
                if not report.is_file():
                    raise SystemExit(f"{report}: missing")
                for group, (slack, start, end) in sorted(worst_by_group(report).items()):
                    print(f"{mode:5} {corner} {side:5} {group:12} {slack:8.1f}  {start} -> {end}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
