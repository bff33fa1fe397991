#!/usr/bin/env python3
# =============================================================================
# stage_times.py
# Wall-clock time of each step of a level's flow, from its logs
# =============================================================================
"""Lists the logs of a level's build in the order they were last written,
each with its end time and the time since the log before it, which is the
step's wall-clock time when the level's steps ran one after another (as make
runs them). A stage script's own figure ('written after N s') is shown
beside it where its log has one. Used for the stage times in runs/. A build
without logs is an error."""

import argparse
import datetime
import pathlib
import re
import sys

WRITTEN = re.compile(r"\[INFO FLW-\d+\] (\S+) written after ([0-9.]+) s")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", type=pathlib.Path, nargs="+", help="a level's logs folder")
    arguments = parser.parse_args()
    for folder in arguments.logs:
        logs = sorted(folder.glob("*.log"), key=lambda path: path.stat().st_mtime)
        if not logs:
            raise SystemExit(f"{folder}: no logs")
        print(f"{folder}")
        print(f"{'log':32} {'ended':>8} {'minutes':>8} {'stage s':>8}")
        previous = None
        total = 0.0
        for log in logs:
            ended = log.stat().st_mtime
            minutes = "" if previous is None else f"{(ended - previous) / 60.0:8.1f}"
            if previous is not None:
                total += ended - previous
            found = WRITTEN.findall(log.read_text(errors="replace"))
            stage = f"{float(found[-1][1]):8.1f}" if found else ""
            clock = datetime.datetime.fromtimestamp(ended).strftime("%H:%M:%S")
            print(f"{log.name:32} {clock:>8} {minutes:>8} {stage:>8}")
            previous = ended
        print(f"{'first to last log':32} {'':>8} {total / 60.0:8.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
