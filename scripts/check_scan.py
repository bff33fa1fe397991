#!/usr/bin/env python3
# =============================================================================
# check_scan.py
# Scan shift simulation of every chain of a level
# =============================================================================

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent

# Clock ports that the shift clock drives at each level
SHIFT_CLOCKS = {
    "lane": ["rclk", "clk_core"],
    "top":  ["scan_clk"],
}

PERIOD_NS      = 4.0
LAUNCH_NS      = 0.1
COMPARED_BITS  = 256
KIT_MODELS     = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
                  "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
                  "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
FLAVOURS       = ["R", "L", "SL"]
REGISTER_CELL  = re.compile(r"^(SDF|DFF|DHL|DLL)")


class CheckError(Exception):
    pass


def run(command, log, timeout, environment=None, cwd=None):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout, env=environment, cwd=cwd)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} timed out after {timeout} s, see {log}")
    except FileNotFoundError:
        raise CheckError(f"{command[0]} is not installed")
    if result.returncode != 0:
        tail = "".join(open(log).readlines()[-15:])
        raise CheckError(f"{command[0]} failed with exit code {result.returncode}, see {log}\n{tail}")


# =============================================================================
# Chains from the database
# =============================================================================

def trace(database, folder, timeout):
    if not Path(database).is_file():
        raise CheckError(f"no database {database}")
    folder.mkdir(parents=True, exist_ok=True)
    environment = dict(os.environ, SCAN_DATABASE=str(database), SCAN_OUTPUT=str(folder))
    run(["openroad", "-no_init", "-no_splash", "-exit", str(REPOSITORY / "scripts/check_scan_trace.tcl")],
        folder / "trace.log", timeout, environment)
    return read_chains(folder / "chains.tsv")


def read_chains(path):
    if not path.is_file():
        raise CheckError(f"the trace wrote no {path}")
    chains = {}
    steps = {}
    problems = []
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "chain" and len(fields) == 5:
            chain = int(fields[1])
            if fields[2] != f"scan_out[{chain}]":
                raise CheckError(f"chain {chain} leaves by {fields[2]}, not by scan_out[{chain}]")
            chains[chain] = {"flops": int(fields[3]), "inversions": int(fields[4])}
        elif fields[0] == "step" and len(fields) == 6:
            steps.setdefault(int(fields[1]), []).append(fields[2:])
        elif fields[0] in ("unchained", "collision", "clash") and len(fields) == 2:
            problems.append(f"{fields[0]} {fields[1]}")
        else:
            raise CheckError(f"{path}:{number}: line not understood: {line.strip()}")
    if not chains:
        raise CheckError(f"{path}: no chain found")
    for chain in chains:
        chains[chain]["steps"] = steps.get(chain, [])
    return chains, problems


# A chain of the top passes partitions: their chains add to its length and
# to its inversions
def compose(top_chains, lane_chains):
    composed = {}
    for chain, entry in top_chains.items():
        flops = entry["flops"]
        inversions = entry["inversions"]
        partitions = []
        for step in entry["steps"]:
            if step[0] != "block":
                continue
            instance, master, inner = step[1], step[2], int(step[3])
            if master != "egret_lane":
                raise CheckError(f"chain {chain} passes {instance} of {master}, which has no traced netlist")
            if inner not in lane_chains:
                raise CheckError(f"chain {chain} enters {instance} at scan_in[{inner}], which has no chain")
            flops += lane_chains[inner]["flops"]
            inversions += lane_chains[inner]["inversions"]
            partitions.append(f"{instance}:{inner}")
        composed[chain] = {"flops": flops, "inversions": inversions,
                           "own": entry["flops"], "partitions": partitions}
    return composed


# =============================================================================
# Cell models
# =============================================================================

# The kit ships RVT models only. The other flavours have the same function,
# so each module is repeated under their names. The UDPs repeat in every file
# and are kept once.
def build_cell_library(path):
    folder = Path(os.environ.get("FLOW_HOME", "")) / "platforms/asap7/verilog/stdcell"
    blocks = re.compile(r"^(module|primitive)\s+(\w+).*?^end\1\b", re.S | re.M)
    modules = []
    primitives = {}
    for name in KIT_MODELS:
        source = folder / name
        if not source.is_file():
            raise CheckError(f"no kit cell model {source}")
        for match in blocks.finditer(source.read_text()):
            if match.group(1) == "primitive":
                primitives.setdefault(match.group(2), match.group(0))
            else:
                modules.append((match.group(2), match.group(0)))
    if not modules:
        raise CheckError(f"no cell modules found in {folder}")
    with open(path, "w") as handle:
        handle.write("`timescale 1ns/10ps\n")
        for text in primitives.values():
            handle.write(text + "\n")
        for name, text in modules:
            if not name.endswith("_ASAP7_75t_R"):
                raise CheckError(f"cell model {name} is not an RVT cell")
            for flavour in FLAVOURS:
                handle.write(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}") + "\n")


# =============================================================================
# Netlist
# =============================================================================

INSTANCE   = re.compile(r"^ (?P<cell>[A-Za-z]\w*) (?P<name>\\\S+ |\S+)\s*\((?P<body>.*?)\);$", re.S | re.M)
CONNECTION = re.compile(r"\.(?P<pin>QN|Q)\(\s*(?P<net>\\\S+\s|[^\s()]+)\s*\)")
PORT       = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);", re.M)


# Every register output is given a clock-to-output delay. The netlist's clock
# trees have none, so without it a flop whose clock passes fewer buffers would
# change its output before its successor on the chain has sampled it.
def add_launch_delay(source, target):
    text = source.read_text()
    launches = []

    def rewrite(instance):
        if not REGISTER_CELL.match(instance.group("cell")):
            return instance.group(0)

        def reconnect(connection):
            name = f"scan_launch_{len(launches)}"
            launches.append((connection.group("net").strip(), name))
            return f".{connection.group('pin')}({name})"

        return instance.group(0).replace(instance.group("body"), CONNECTION.sub(reconnect, instance.group("body")))

    text = INSTANCE.sub(rewrite, text)
    if not launches:
        raise CheckError(f"{source}: no register outputs found")
    declarations = "".join(f" wire {name};\n" for _, name in launches)
    assignments = "".join(f" assign #{LAUNCH_NS} {net} = {name};\n" for net, name in launches)
    header = re.search(r"^module\b.*?\);\n", text, re.S | re.M)
    position = text.rfind("endmodule")
    if header is None or position < 0:
        raise CheckError(f"{source}: no module header or no endmodule")
    text = ("`timescale 1ns/10ps\n" + text[:header.end()] + declarations + text[header.end():position]
            + assignments + text[position:])
    target.write_text(text)
    return len(launches)


def module_ports(path, module):
    text = path.read_text()
    start = re.search(rf"^module {module}\b", text, re.M)
    if not start:
        raise CheckError(f"{path}: no module {module}")
    header = text[start.start():text.index(");", start.start())]
    body = text[text.index(");", start.start()):]
    ports = []
    for match in PORT.finditer(body):
        direction, high, low, name = match.groups()
        if name.startswith("\\"):
            raise CheckError(f"{path}: escaped port name {name} not handled")
        width = abs(int(high) - int(low)) + 1 if high is not None else 1
        ports.append((direction, name, width))
        if len(ports) == header.count(",") + 1:
            break
    if len(ports) != header.count(",") + 1:
        raise CheckError(f"{path}: found {len(ports)} port declarations for {header.count(',') + 1} ports")
    return ports


# =============================================================================
# Harness
# =============================================================================

def write_harness(path, module, ports, clocks, chain_count, cycles):
    names = {name for _, name, _ in ports}
    for required in clocks + ["scan_mode", "scan_enable", "scan_in", "scan_out"]:
        if required not in names:
            raise CheckError(f"{module} has no port {required}")
    lines = ["`timescale 1ns/10ps", "module scan_harness;", ""]
    lines.append(f"  reg [{chain_count - 1}:0] stimulus [0:{cycles - 1}];")
    lines.append("  reg shift_clock;")
    lines.append("  integer cycle;")
    for direction, name, width in ports:
        kind = "reg " if direction == "input" and name not in clocks else "wire"
        vector = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"  {kind} {vector}{name};")
    lines.append("")
    for clock in clocks:
        lines.append(f"  assign {clock} = shift_clock;")
    lines.append("")
    lines.append(f"  {module} dut (")
    lines.append(",\n".join(f"    .{name}({name})" for _, name, _ in ports))
    lines.append("  );")
    lines.append("")
    lines.append("  initial begin")
    lines.append('    $readmemb("stimulus.mem", stimulus);')
    lines.append("    shift_clock = 1'b0;")
    for direction, name, width in ports:
        if direction != "input" or name in clocks:
            continue
        if name == "scan_in":
            value = f"{{{width}{{1'bx}}}}"
        elif name in ("scan_mode", "scan_enable") or re.match(r"^(rst_\w+_n|presetn)$", name):
            value = f"{{{width}{{1'b1}}}}"
        else:
            value = f"{{{width}{{1'b0}}}}"
        lines.append(f"    {name} = {value};")
    half = PERIOD_NS / 2
    lines += [
        f"    #{half};",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      shift_clock = 1'b1;",
        f"      #{half} shift_clock = 1'b0;",
        f"      #{PERIOD_NS * 0.2} $display(\"S %0d %b\", cycle, scan_out);",
        f"      #{PERIOD_NS * 0.05} scan_in = stimulus[cycle];",
        f"      #{PERIOD_NS * 0.25};",
        "    end",
        '    $display("SCAN END");',
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    path.write_text("\n".join(lines) + "\n")


# =============================================================================
# Check
# =============================================================================

PROBLEMS = {
    "unchained": "scan flops on no chain",
    "collision": "nets with the name of a port they are not on, which the netlist shorts to that port",
    "clash":     "instances with the name of a net, which the netlist declares twice",
}


def report_problems(problems):
    for kind, text in PROBLEMS.items():
        names = [problem.split(" ", 1)[1] for problem in problems if problem.split(" ", 1)[0] == kind]
        if names:
            print(f"FAIL: {len(names)} {text}, first {names[:5]}")


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a level")
    parser.add_argument("level", choices=sorted(SHIFT_CLOCKS))
    parser.add_argument("--database", required=True, help="database of the level, with stitched chains")
    parser.add_argument("--lane-database", help="database of the partition (top level only)")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=7200, help="seconds for each tool run")
    arguments = parser.parse_args()

    for tool in ("openroad", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} is not on PATH")

    folder = Path(arguments.out).resolve()
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)

    # Chains
    print(f"Database {arguments.database}")
    chains, problems = trace(arguments.database, folder / "trace", arguments.timeout)
    netlists = [folder / "trace/netlist.v"]
    module = "egret_lane"
    if arguments.level == "top":
        if not arguments.lane_database:
            raise CheckError("the top needs --lane-database for the partitions' chains")
        print(f"Partition database {arguments.lane_database}")
        lane_chains, lane_problems = trace(arguments.lane_database, folder / "trace_lane", arguments.timeout)
        problems += [problem.replace(" ", " egret_lane:", 1) for problem in lane_problems]
        chains = compose(chains, lane_chains)
        netlists.append(folder / "trace_lane/netlist.v")
        module = "egret_cdr"
    else:
        for entry in chains.values():
            if any(step[0] == "block" for step in entry["steps"]):
                raise CheckError("a partition chain passes a block")
            entry["own"] = entry["flops"]
            entry["partitions"] = []

    # A netlist that declares a name twice can't be simulated
    if any(problem.startswith("clash ") for problem in problems):
        report_problems(problems)
        raise CheckError("the written netlist can't be simulated")

    chain_count = max(chains) + 1
    missing = sorted(set(range(chain_count)) - set(chains))
    if missing:
        raise CheckError(f"scan_in bits {missing} start no chain")

    # Simulation inputs
    build_cell_library(folder / "cells.v")
    sources = [folder / "cells.v"]
    for index, netlist in enumerate(netlists):
        target = folder / f"netlist_{index}.v"
        count = add_launch_delay(netlist, target)
        print(f"{netlist.parent.name}: {count} register outputs given {LAUNCH_NS} ns to launch")
        sources.append(target)
    if arguments.level == "top":
        sources.append(REPOSITORY / "rtl/macros/fakeregfile_128x64.sv")

    longest = max(entry["flops"] for entry in chains.values())
    cycles = longest + COMPARED_BITS
    generator = random.Random(arguments.seed)
    stimulus = [[generator.randint(0, 1) for _ in range(chain_count)] for _ in range(cycles)]
    with open(folder / "stimulus.mem", "w") as handle:
        for row in stimulus:
            handle.write("".join(str(row[chain]) for chain in reversed(range(chain_count))) + "\n")

    ports = module_ports(netlists[0], module)
    scan_width = dict((name, width) for _, name, width in ports)
    if scan_width.get("scan_in") != chain_count or scan_width.get("scan_out") != chain_count:
        raise CheckError(f"scan_in and scan_out are not {chain_count} bits wide")
    write_harness(folder / "harness.v", module, ports, SHIFT_CLOCKS[arguments.level], chain_count, cycles)

    # Icarus keeps unknowns, so it also shows that no chain is shorter than
    # traced. Verilator took over half an hour to convert the top's netlist.
    files = [str(folder / "harness.v")] + [str(source) for source in sources]
    run(["iverilog", "-g2012", "-o", str(folder / "harness.vvp"), "-s", "scan_harness"] + files,
        folder / "compile.log", arguments.timeout)
    run(["vvp", "-n", str(folder / "harness.vvp")], folder / "simulation.log", arguments.timeout, cwd=folder)

    # Results
    samples = {}
    ended = False
    for line in open(folder / "simulation.log"):
        if line.startswith("S "):
            _, cycle, bits = line.split()
            if len(bits) != chain_count:
                raise CheckError(f"sample of cycle {cycle} has {len(bits)} bits, not {chain_count}")
            samples[int(cycle)] = bits[::-1].lower()
        elif line.strip() == "SCAN END":
            ended = True
    if not ended or len(samples) != cycles:
        raise CheckError(f"the simulation gave {len(samples)} of {cycles} samples")

    failures = 0
    print()
    print(f"{'chain':>5}  {'flops':>6}  {'own':>6}  {'inverting':>9}  {'compared':>8}  {'wrong':>6}  "
          f"{'early':>6}  result  partitions")
    for chain in sorted(chains):
        entry = chains[chain]
        length = entry["flops"]
        inverted = entry["inversions"] % 2
        wrong = 0
        early = 0
        for cycle in range(cycles):
            seen = samples[cycle][chain]
            if cycle < length:
                # The chain still holds its unknown start state
                if seen in "01":
                    early += 1
            elif seen != str(stimulus[cycle - length][chain] ^ inverted):
                wrong += 1
        compared = cycles - length
        passed = wrong == 0 and early == 0 and compared >= COMPARED_BITS
        failures += not passed
        print(f"{chain:>5}  {length:>6}  {entry['own']:>6}  {'yes' if inverted else 'no':>9}  {compared:>8}  "
              f"{wrong:>6}  {early:>6}  {'pass' if passed else 'FAIL':<6}  "
              f"{' '.join(entry['partitions'])}")

    print()
    # A scan flop left off every chain, or a net that the written netlist
    # shorts to a port, fails the level even where every chain shifts
    report_problems(problems)
    if problems:
        failures += 1
    if failures:
        print(f"SCAN SHIFT FAIL ({arguments.level})")
        return 1
    print(f"SCAN SHIFT PASS ({arguments.level}): {len(chains)} chains, {sum(e['flops'] for e in chains.values())} flops")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"SCAN SHIFT FAIL: {error}")
        sys.exit(1)
