#!/usr/bin/env python3
# =============================================================================
# signoff_verdict.py
# One verdict over both levels and the own checks
# =============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

VERDICTS = ("PASS", "OPEN", "PARTIAL", "FAIL", "ERROR")


def pending_keys(path):
    keys = set()
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        keys.add(line.split()[0])
    return keys


def level_verdict(report):
    path = Path(report)
    if not path.is_file():
        return "ERROR", f"no report {path}"
    try:
        verdict = json.loads(path.read_text())["verdict"]
    except (ValueError, KeyError) as error:
        return "ERROR", f"{path} can't be read: {error}"
    if verdict not in VERDICTS:
        return "ERROR", f"{path} gives an unknown verdict {verdict!r}"
    return verdict, ""


def check_status(path):
    path = Path(path)
    if not path.is_file():
        return None
    text = path.read_text().strip()
    if not re.fullmatch(r"\d+", text):
        return None
    return int(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", required=True)
    parser.add_argument("--level", action="append", default=[], metavar="NAME=REPORT")
    parser.add_argument("--check", action="append", default=[], metavar="NAME=STATUS_FILE")
    arguments = parser.parse_args()

    if not arguments.level or not arguments.check:
        print("VERDICT ERROR: no level or no own check given")
        return 2
    pending = pending_keys(arguments.pending)
    worst = "PASS"
    rows = []

    for entry in arguments.level:
        name, report = entry.split("=", 1)
        verdict, note = level_verdict(report)
        rows.append((name, verdict, note))
        if verdict in ("FAIL", "ERROR", "PARTIAL"):
            worst = "FAIL"
        elif verdict == "OPEN" and worst == "PASS":
            worst = "OPEN"

    for entry in arguments.check:
        name, status_file = entry.split("=", 1)
        status = check_status(status_file)
        if status is None:
            rows.append((name, "FAIL", f"no exit status in {status_file}"))
            worst = "FAIL"
        elif status == 0:
            rows.append((name, "PASS", ""))
        elif name in pending:
            rows.append((name, "OPEN", f"exit {status}, listed in {arguments.pending}"))
            if worst == "PASS":
                worst = "OPEN"
        else:
            rows.append((name, "FAIL", f"exit {status}, not listed in {arguments.pending}"))
            worst = "FAIL"

    for name, verdict, note in rows:
        print(f"{name:<24} {verdict:<8} {note}".rstrip())
    print(f"VERDICT {worst}")
    return 0 if worst in ("PASS", "OPEN") else 1


if __name__ == "__main__":
    sys.exit(main())
