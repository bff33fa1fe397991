#!/usr/bin/env python3
# =============================================================================
# check_targets.py
# Targets of the specification that sign-off does not measure
# =============================================================================

import argparse
import os
import shutil
import subprocess
import sys
from pathlib import Path

from merge_spef import MergeError, merge, partition_instances

REPOSITORY = Path(__file__).resolve().parent.parent

# =============================================================================
# Limits
# =============================================================================

CORE_SKEW_PS          = 100.0
CORE_INSERTION_PS     = 595.0
RCLK_SKEW_PS          = 80.0
RCLK_INSERTION_PS     = 350.0
POINTER_SKEW_PS       = 120.0
POINTER_BOUND_PS      = {"write": 300.0, "read": 700.0}
SLVT_SHARE            = 0.32
UTILIZATION           = {"lane": 0.58, "top": 0.52}

# The utilization targets size the outlines. The check holds each level to the
# window that the floorplan check uses: one point below the target, for a core
# drawn too large, to eight above, for repair, port buffers and the tree.
UTILIZATION_WINDOW    = (0.01, 0.08)

# A clock net that drives more sinks than this has no tree built on it
TREE_FANOUT           = 64


# Fields of each kind of report line
FIELDS = {"cells": 3, "area": 6, "estimated": 2, "pointer": 7, "clock": 6, "tree": 2}


class CheckError(Exception):
    pass


def run(command, log, timeout, environment):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                    timeout=timeout, cwd=REPOSITORY)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        errors = [line.strip() for line in open(log) if "ERROR" in line or line.startswith("Error")]
        raise CheckError(f"{command[0]} ended with exit code {result.returncode}, see {log}: {' '.join(errors[-3:])}")
    lines = []
    finished = False
    for number, line in enumerate(open(log), 1):
        if not line.startswith("TARGET "):
            continue
        fields = line.split()[1:]
        if fields == ["done"]:
            finished = True
        elif len(fields) == FIELDS.get(fields[0]):
            lines.append(fields)
        else:
            raise CheckError(f"{log}:{number}: line not understood: {line.strip()}")
    if not finished:
        raise CheckError(f"{command[0]} did not finish its report, see {log}")
    return lines


# =============================================================================
# Figures
# =============================================================================

class Table:
    def __init__(self):
        self.rows = []

    def add(self, name, value, limit, passed, reason=None):
        if reason:
            status = f"not judged: {reason}"
        else:
            status = "pass" if passed else "FAIL"
        self.rows.append((name, value, limit, status))

    def add_info(self, name, value):
        self.rows.append((name, value, "-", "no target"))

    def show(self):
        width = max(len(row[0]) for row in self.rows)
        print(f"{'figure':<{width}}  {'measured':>12}  {'limit':>12}  result")
        for name, value, limit, status in self.rows:
            print(f"{name:<{width}}  {value:>12}  {limit:>12}  {status}")

    def verdict(self):
        failed = sum(row[3] == "FAIL" for row in self.rows)
        open_rows = sum(row[3].startswith("not judged") for row in self.rows)
        return failed, open_rows


def layout_figures(table, level, database, folder, timeout, estimate=None, libraries=()):
    environment = dict(os.environ, TARGET_DATABASE=str(database))
    if estimate:
        environment["TARGET_ESTIMATE"] = str(estimate)
        environment["TARGET_EXTRA_LIBERTY"] = " ".join(str(library) for library in libraries)
    lines = run(["openroad", "-no_init", "-no_splash", "-exit", str(REPOSITORY / "scripts/check_targets_layout.tcl")],
                folder / f"layout_{level}.log", timeout, environment)
    figures = {fields[0]: fields[1:] for fields in lines}
    if "cells" not in figures or "area" not in figures:
        raise CheckError(f"{database}: no cell or area figures")
    cells, slvt = (int(value) for value in figures["cells"])
    if cells == 0:
        raise CheckError(f"{database}: no standard cells")
    share = slvt / cells
    table.add(f"{level} SLVT share ({slvt} of {cells} cells)", f"{100 * share:.1f}%", f"{100 * SLVT_SHARE:.0f}%",
              share <= SLVT_SHARE)
    cell_area, tap_area, macro_area, core_area = (float(value) for value in figures["area"][:4])
    utilization = (cell_area + tap_area + macro_area) / core_area
    low = UTILIZATION[level] - UTILIZATION_WINDOW[0]
    high = UTILIZATION[level] + UTILIZATION_WINDOW[1]
    table.add(f"{level} utilization over the {figures['area'][4]} core", f"{100 * utilization:.1f}%",
              f"{100 * low:.0f}-{100 * high:.0f}%", low <= utilization <= high)


def timing_figures(table, arguments, corner, netlists, top, spef, folder, reasons):
    environment = dict(os.environ,
                       TARGET_CORNER=corner,
                       TARGET_TREE_FANOUT=str(TREE_FANOUT),
                       TARGET_WRITE_BOUND=str(POINTER_BOUND_PS["write"]),
                       TARGET_READ_BOUND=str(POINTER_BOUND_PS["read"]),
                       TARGET_NETLISTS=" ".join(str(netlist) for netlist in netlists),
                       TARGET_TOP=top,
                       TARGET_SPEF=str(spef))
    lines = run(["sta", "-no_init", "-no_splash", "-threads", str(arguments.threads), "-exit",
                 str(REPOSITORY / "scripts/check_targets_timing.tcl")],
                folder / f"timing_{corner}.log", arguments.timeout, environment)

    pointers = [fields[1:] for fields in lines if fields[0] == "pointer"]
    clocks = [fields[1:] for fields in lines if fields[0] == "clock"]
    trees = [fields[1] for fields in lines if fields[0] == "tree"]
    if len(trees) != 1:
        raise CheckError(f"{corner}: the session did not say whether the clock trees are built")
    if trees[0] == "0":
        reasons = dict(reasons, ideal="no clock tree, so the launch clock skew is left out")
    expected = 2 * (1 if top == "egret_lane" else 8)
    if len(pointers) != expected:
        raise CheckError(f"{corner}: {len(pointers)} Gray pointer buses measured, not {expected}")

    for lane, kind, bits, bound, skew, shared in pointers:
        bound = float(bound)
        skew = float(skew)
        limit = POINTER_BOUND_PS[kind]
        table.add(f"{corner} {lane} {kind} pointer bound ({bits} bits)", f"{bound:.1f} ps", f"{limit:.0f} ps",
                  bound <= limit, reasons.get("wires"))
        table.add(f"{corner} {lane} {kind} pointer skew", f"{skew:.1f} ps", f"{arguments.pointer_skew:.0f} ps",
                  skew <= arguments.pointer_skew, reasons.get("ideal") or reasons.get("wires"))
        table.add_info(f"{corner} {lane} {kind} pointer skew, shared clock path late and early",
                       f"{float(shared):.1f} ps")

    names = {clock for clock, *_ in clocks}
    wanted = ["clk_core"] + (["rclk"] if top == "egret_lane" else [f"rclk{lane}" for lane in range(8)])
    if not set(wanted) <= names:
        raise CheckError(f"{corner}: clocks {sorted(set(wanted) - names)} reach no sink")
    for clock, sinks, insertion, skew, largest in sorted(clocks):
        insertion = float(insertion)
        skew = float(skew)
        if clock not in wanted:
            table.add_info(f"{corner} {clock} insertion delay ({sinks} sinks)", f"{insertion:.1f} ps")
            table.add_info(f"{corner} {clock} skew", f"{skew:.1f} ps")
            continue
        reason = reasons.get("level") or reasons.get("wires")
        if int(largest) > TREE_FANOUT:
            reason = f"no tree ({largest} sinks on one net)"
        core = clock == "clk_core"
        limit_insertion = CORE_INSERTION_PS if core else RCLK_INSERTION_PS
        limit_skew = CORE_SKEW_PS if core else RCLK_SKEW_PS
        table.add(f"{corner} {clock} insertion delay ({sinks} sinks)", f"{insertion:.1f} ps",
                  f"{limit_insertion:.0f} ps", insertion <= limit_insertion, reason)
        table.add(f"{corner} {clock} skew", f"{skew:.1f} ps", f"{limit_skew:.0f} ps", skew <= limit_skew, reason)


# =============================================================================
# Check
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Clock, Gray pointer, SLVT and utilization targets")
    parser.add_argument("--lane-db", type=Path, required=True)
    parser.add_argument("--top-db", type=Path)
    parser.add_argument("--lane-netlist", type=Path)
    parser.add_argument("--top-netlist", type=Path)
    parser.add_argument("--lane-spef", help="path with {corner} for SS or FF")
    parser.add_argument("--top-spef", help="path with {corner} for SS or FF")
    parser.add_argument("--estimate", action="store_true",
                        help="netlists and parasitics estimated from the placed databases")
    parser.add_argument("--partition-only", action="store_true", help="the partition alone, as a test")
    parser.add_argument("--top-view", type=Path, default=REPOSITORY / "build/top/views/egret_lane_slow.lib",
                        help="the partition's Liberty view, to estimate the top's parasitics")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--pointer-skew", type=float, default=POINTER_SKEW_PS,
                        help="ps: the pointer buses' bit-to-bit skew limit, lower only to test the check")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    if arguments.pointer_skew > POINTER_SKEW_PS:
        raise CheckError(f"--pointer-skew {arguments.pointer_skew:g} is above the specification's {POINTER_SKEW_PS:.0f} ps")
    for tool in ("openroad", "sta"):
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} is not on PATH")
    levels = ["lane"] if arguments.partition_only else ["lane", "top"]
    databases = {"lane": arguments.lane_db, "top": arguments.top_db}
    if not arguments.partition_only and arguments.top_db is None:
        raise CheckError("--top-db is needed unless --partition-only is given")

    folder = arguments.out.resolve()
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)

    # Databases
    table = Table()
    netlists = {}
    spefs = {}
    for level in levels:
        database = databases[level].resolve()
        print(f"{level} database {database}", flush=True)
        if arguments.estimate:
            libraries = [arguments.top_view.resolve()] if level == "top" else []
            stem = folder / f"estimated_{level}"
            layout_figures(table, level, database, folder, arguments.timeout, stem, libraries)
            netlists[level] = Path(f"{stem}.v")
            spefs[level] = {corner: Path(f"{stem}.spef") for corner in arguments.corners}
        else:
            layout_figures(table, level, database, folder, arguments.timeout)
            netlist = getattr(arguments, f"{level}_netlist")
            pattern = getattr(arguments, f"{level}_spef")
            if netlist is None or pattern is None:
                raise CheckError(f"--{level}-netlist and --{level}-spef are needed without --estimate")
            netlists[level] = netlist.resolve()
            spefs[level] = {corner: Path(os.path.abspath(pattern.format(corner=corner))) for corner in arguments.corners}

    missing = [str(path) for level in levels for path in [netlists[level]] + list(spefs[level].values())
               if not path.is_file()]
    if missing:
        raise CheckError(f"missing {' '.join(missing)}")

    # Reasons that keep a figure from a verdict
    reasons = {}
    if arguments.estimate:
        reasons["wires"] = "wires estimated from placement"
    if arguments.partition_only:
        reasons["level"] = "partition alone, without the top's part of the tree"

    # With the top, the partition's parasitics are merged into the top's, once
    # for each pair of files
    top = "egret_lane" if arguments.partition_only else "egret_cdr"
    merged = {}
    if arguments.partition_only:
        merged = dict(spefs["lane"])
    else:
        files = {}
        try:
            lanes = partition_instances(netlists["top"], "egret_lane")
            for corner in arguments.corners:
                pair = (spefs["lane"][corner], spefs["top"][corner])
                if pair not in files:
                    files[pair] = folder / f"merged_{corner}.spef"
                    print(f"Merging the parasitics at {corner}", flush=True)
                    print(merge(*pair, lanes, files[pair], "egret_lane", "egret_cdr"), flush=True)
                merged[corner] = files[pair]
        except MergeError as error:
            raise CheckError(f"merging the parasitics: {error}")

    for corner in arguments.corners:
        print(f"Timing figures at {corner}", flush=True)
        timing_figures(table, arguments, corner, [netlists[level] for level in levels], top,
                       merged[corner], folder, reasons)

    print()
    table.show()
    failed, open_rows = table.verdict()
    print()
    if failed or open_rows:
        print(f"TARGETS FAIL: {failed} figures over their limits, {open_rows} not judged")
        return 1
    print("TARGETS PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"TARGETS FAIL: {error}")
        sys.exit(1)
