#!/usr/bin/env python3
# =============================================================================
# check_flat_timing.py
# Flat timing of both levels, every mode and corner
# =============================================================================

import argparse
import os
import shutil
import subprocess
import sys
from pathlib import Path

from merge_spef import MergeError, merge, partition_instances

REPOSITORY = Path(__file__).resolve().parent.parent
SCRIPT     = REPOSITORY / "scripts/check_flat_timing.tcl"
PARTITION  = "egret_lane"


PHY_KINDS  = ("input", "output")
PHY_CHECKS = ("setup", "hold")
PHY_STATUS = "phy-budgets.status"


class CheckError(Exception):
    pass


# =============================================================================
# One session
# =============================================================================

def run_session(arguments, lanes, spef, mode, corner, folder):
    log = folder / f"{mode}_{corner}.log"
    untested = folder / f"{mode}_{corner}.untested"
    environment = dict(os.environ,
                       FLAT_MODE=mode,
                       FLAT_CORNER=corner,
                       FLAT_LANE_NETLIST=str(arguments.lane_netlist),
                       FLAT_TOP_NETLIST=str(arguments.top_netlist),
                       FLAT_SPEF=str(spef),
                       FLAT_LANES=" ".join(lanes),
                       FLAT_IDEAL_CLOCKS="1" if arguments.ideal_clocks else "0",
                       FLAT_CONSTRAINTS=str(arguments.constraints),
                       FLAT_PHY_BUDGET="" if arguments.phy_budget is None else str(arguments.phy_budget),
                       FLAT_UNTESTED=str(untested))
    command = ["sta", "-no_init", "-no_splash", "-threads", str(arguments.threads), "-exit", str(SCRIPT)]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                    timeout=arguments.timeout, cwd=REPOSITORY)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{mode} {corner}: sta timed out after {arguments.timeout} s, see {log}")
    if result.returncode != 0:
        errors = [line.strip() for line in open(log) if line.startswith("Error")]
        raise CheckError(f"{mode} {corner}: sta ended with exit code {result.returncode}, see {log}: "
                         f"{' '.join(errors[-3:])}")

    session = {"slack": {}, "checked": {}, "untested": {}, "counts": {}, "phy": {}, "phy_clock": {}}
    finished = False
    for number, line in enumerate(open(log), 1):
        if not line.startswith("FLAT "):
            continue
        fields = line.split()
        try:
            if fields[1] == "slack" and len(fields) == 5:
                session["slack"][(fields[2], fields[3])] = float(fields[4])
            elif fields[1] == "checked" and len(fields) == 4:
                session["checked"][fields[2]] = int(fields[3])
            elif fields[1] == "untested" and len(fields) == 5:
                session["untested"][(fields[2], fields[3])] = int(fields[4])
            elif fields[1] == "phy" and len(fields) == 6 and fields[3] in PHY_KINDS and fields[4] in PHY_CHECKS:
                session["phy"][(fields[2], fields[3], fields[4])] = float(fields[5])
            elif fields[1] == "phy_clock" and len(fields) == 8:
                session["phy_clock"][fields[2]] = [float(value) for value in fields[3:7]] + [int(fields[7])]
            elif fields[1] == "done" and len(fields) == 2:
                finished = True
            elif len(fields) == 3:
                session["counts"][fields[1]] = int(fields[2])
            else:
                raise ValueError
        except ValueError:
            raise CheckError(f"{log}:{number}: line not understood: {line.strip()}")
    if not finished or not untested.is_file():
        raise CheckError(f"{mode} {corner}: the session did not finish its reports, see {log}")
    session["untested_names"] = {}
    for line in untested.read_text().splitlines():
        reason, name = line.split(" ", 1)
        session["untested_names"][name] = reason
    return session


# =============================================================================
# Parasitics
# =============================================================================

def merge_spef(arguments, lanes, corner, folder):
    merged = folder / f"merged_{corner}.spef"
    print(f"Merging the parasitics at {corner}", flush=True)
    try:
        print(merge(arguments.lane_spef.format(corner=corner), arguments.top_spef.format(corner=corner), lanes,
                    merged, PARTITION, "egret_cdr"), flush=True)
    except MergeError as error:
        raise CheckError(f"merging the parasitics at {corner}: {error}")
    return merged


# =============================================================================
# PHY budgets
# =============================================================================

# Worst slack of each lane's PHY input and output paths in func mode at SS and
# FF, against the SDC's budgets from the mean rclk arrival, which in a flat
# run counts the registers inside the partition copy
def phy_budgets(sessions):
    failures = []
    corners = [corner for corner in ("SS", "FF") if ("func", corner) in sessions]
    for corner in ("SS", "FF"):
        if corner not in corners:
            failures.append(f"PHY budgets: func mode was not timed at {corner}")

    print()
    print("PHY budgets, func mode: worst slack in ps; rclk arrival in ps, mean over all registers and over the port registers")
    print(f"{'corner':<6} {'lane':<8} {'in setup':>9} {'in hold':>8} {'out setup':>9} {'out hold':>8} "
          f"{'mean':>7} {'port mean':>9} {'earliest':>8} {'latest':>7} {'registers':>9}")
    for corner in corners:
        session = sessions[("func", corner)]
        lanes = session["counts"]["lanes"]
        names = sorted(session["phy_clock"])
        reported = {lane for lane, _, _ in session["phy"]}
        if len(names) != lanes or reported != set(names):
            failures.append(f"PHY budgets at {corner}: the session reported {len(reported)} and {len(names)} "
                            f"of {lanes} lanes")
        for lane in names:
            slacks = []
            for kind in PHY_KINDS:
                for check in PHY_CHECKS:
                    value = session["phy"].get((lane, kind, check))
                    slacks.append(value)
                    if value is None:
                        failures.append(f"PHY budgets at {corner}: no {kind} {check} slack for {lane}")
                    elif value < 0:
                        failures.append(f"PHY budgets at {corner}: {kind} {check} slack of {lane} is {value:.1f} ps")
            mean, port_mean, earliest, latest, registers = session["phy_clock"][lane]
            print(f"{corner:<6} {lane:<8} "
                  + " ".join(f"{'-' if value is None else f'{value:.1f}':>{width}}"
                             for value, width in zip(slacks, (9, 8, 9, 8)))
                  + f" {mean:>7.1f} {port_mean:>9.1f} {earliest:>8.1f} {latest:>7.1f} {registers:>9}")
    return failures


# =============================================================================
# Check
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Flat timing of egret_cdr with every partition copy")
    parser.add_argument("--lane-netlist", type=Path, required=True)
    parser.add_argument("--top-netlist", type=Path, required=True)
    parser.add_argument("--lane-spef", required=True, help="path with {corner} for SS or FF")
    parser.add_argument("--top-spef", required=True, help="path with {corner} for SS or FF")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--constraints", type=Path, default=REPOSITORY / "sdc",
                        help="folder of the SDC files of both levels")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--ideal-clocks", action="store_true",
                        help="for databases without clock trees; no verdict on clocks is then meaningful")
    parser.add_argument("--phy-budget", type=float,
                        help="ps: the PHY ports' -max delays in func mode instead of the SDC's, to test the check")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    if shutil.which("sta") is None:
        raise CheckError("sta is not on PATH")
    arguments.lane_netlist = arguments.lane_netlist.resolve()
    arguments.top_netlist = arguments.top_netlist.resolve()
    arguments.lane_spef = os.path.abspath(arguments.lane_spef)
    arguments.top_spef = os.path.abspath(arguments.top_spef)
    arguments.constraints = arguments.constraints.resolve()
    inputs = [arguments.lane_netlist, arguments.top_netlist]
    for mode in arguments.modes:
        inputs += [arguments.constraints / f"egret_cdr_{mode}.sdc", arguments.constraints / f"egret_lane_{mode}.sdc"]
    for corner in arguments.corners:
        inputs += [Path(arguments.lane_spef.format(corner=corner)), Path(arguments.top_spef.format(corner=corner))]
    missing = [str(path) for path in inputs if not path.is_file()]
    if missing:
        raise CheckError(f"missing {' '.join(missing)}")

    folder = arguments.out.resolve()
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    (folder / PHY_STATUS).write_text("1\n")

    # One SPEF per corner, the partition's nets copied into each instance and
    # joined to the top's at its pins
    try:
        lanes = partition_instances(arguments.top_netlist, PARTITION)
    except MergeError as error:
        raise CheckError(str(error))
    spefs = {corner: merge_spef(arguments, lanes, corner, folder) for corner in arguments.corners}

    sessions = {}
    for corner in arguments.corners:
        for mode in arguments.modes:
            print(f"Timing {mode} at {corner}", flush=True)
            sessions[(mode, corner)] = run_session(arguments, lanes, spefs[corner], mode, corner, folder)

    failures = []

    # Worst slack of each path group
    print()
    print(f"{'mode':<6} {'corner':<6} {'group':<12} {'setup ps':>10} {'hold ps':>10}")
    for (mode, corner), session in sessions.items():
        groups = sorted({group for group, _ in session["slack"]})
        for group in groups:
            setup = session["slack"].get((group, "setup"))
            hold = session["slack"].get((group, "hold"))
            print(f"{mode:<6} {corner:<6} {group:<12} "
                  f"{'-' if setup is None else f'{setup:.1f}':>10} {'-' if hold is None else f'{hold:.1f}':>10}")
            for check, value in (("setup", setup), ("hold", hold)):
                if value is not None and value < 0:
                    failures.append(f"{mode} {corner}: {check} slack of {group} is {value:.1f} ps")

    # Annotation and constraints
    print()
    print(f"{'mode':<6} {'corner':<6} {'lanes':>5} {'unannotated':>11} {'partial':>8} {'SDC warnings':>12} "
          f"{'top exceptions':>14} {'through pins':>12} {'lane exceptions':>15} {'from ports':>10} "
          f"{'not applied':>11}")
    for (mode, corner), session in sessions.items():
        counts = session["counts"]
        names = ["lanes", "unannotated", "unloaded_unannotated", "partially_annotated", "sdc_warnings", "converted",
                 "top_exceptions", "partition_sdc_exceptions", "partition_exceptions", "partition_port_exceptions",
                 "partition_unapplied_exceptions", "partition_warnings"]
        for name in names:
            if name not in counts:
                raise CheckError(f"{mode} {corner}: the session reported no {name}")
        print(f"{mode:<6} {corner:<6} {counts['lanes']:>5} {counts['unannotated']:>11} "
              f"{counts['partially_annotated']:>8} {counts['sdc_warnings'] + counts['partition_warnings']:>12} "
              f"{counts['top_exceptions']:>14} {counts['converted']:>12} {counts['partition_exceptions']:>15} "
              f"{counts['partition_port_exceptions']:>10} {counts['partition_unapplied_exceptions']:>11}")
        # Each copy takes every exception of the partition's SDC
        taken = counts["partition_exceptions"] + counts["partition_unapplied_exceptions"]
        stated = counts["lanes"] * counts["partition_sdc_exceptions"]
        if taken != stated:
            failures.append(f"{mode} {corner}: the copies took {taken} partition exceptions, "
                            f"not {counts['lanes']} times {counts['partition_sdc_exceptions']}")
        if counts["unannotated"]:
            failures.append(f"{mode} {corner}: {counts['unannotated']} drivers carry no parasitics")
        if counts["partially_annotated"]:
            failures.append(f"{mode} {corner}: {counts['partially_annotated']} drivers carry parasitics "
                            f"that miss some of their loads")
        if counts["sdc_warnings"] or counts["partition_warnings"]:
            failures.append(f"{mode} {corner}: the constraints gave "
                            f"{counts['sdc_warnings'] + counts['partition_warnings']} warnings")

    # Coverage of each mode, from its first corner
    print()
    print(f"{'mode':<6} {'group or domain':<16} {'checked':>8}  untested endpoints")
    for mode in arguments.modes:
        session = sessions[(mode, arguments.corners[0])]
        for group, count in sorted(session["checked"].items()):
            print(f"{mode:<6} {group:<16} {count:>8}")
        for (domain, reason), count in sorted(session["untested"].items()):
            print(f"{mode:<6} {domain:<16} {'':>8}  {count} {reason}")

    # An endpoint may go unchecked in one mode only, where that mode's
    # exceptions cut it, and must be checked in another
    for corner in arguments.corners:
        lists = [sessions[(mode, corner)]["untested_names"] for mode in arguments.modes]
        never = [f"{name} is checked in no mode" for name in sorted(set.intersection(*(set(names) for names in lists)))]
        for mode, names in zip(arguments.modes, lists):
            never += sorted(f"{name} has no driver in {mode}" for name, reason in names.items() if reason == "unconnected")
        for finding in never[:10]:
            failures.append(f"{corner}: {finding}")
        if len(never) > 10:
            failures.append(f"{corner}: {len(never) - 10} more endpoints unchecked or undriven")

    # PHY budgets across both levels
    phy_failures = phy_budgets(sessions)
    failures += phy_failures

    print()
    for failure in failures:
        print(f"FAIL: {failure}")

    # The PHY budgets carry a verdict of their own
    if arguments.ideal_clocks:
        print(f"phy-budgets NOT JUDGED: ideal clocks, {len(phy_failures)} failures")
    elif phy_failures:
        print(f"phy-budgets FAIL: {len(phy_failures)} failures")
    else:
        print("phy-budgets PASS")
        (folder / PHY_STATUS).write_text("0\n")

    # Ideal clocks only test the check: slack and port budgets are not those of
    # a built tree, so such a run never passes
    if arguments.ideal_clocks:
        print(f"FLAT TIMING NOT JUDGED: ideal clocks, {len(failures)} failures")
        return 1
    if failures:
        print("FLAT TIMING FAIL")
        return 1
    print("FLAT TIMING PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FLAT TIMING FAIL: {error}")
        sys.exit(1)
