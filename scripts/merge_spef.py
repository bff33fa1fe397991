#!/usr/bin/env python3
# =============================================================================
# merge_spef.py
# One flat SPEF from the partition's and the top's
# =============================================================================

import argparse
import os
import re
import sys
from pathlib import Path

# Header entries that both files must share
SHARED = ("*DESIGN_FLOW", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")
HEADER = ("*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION") + SHARED

INDEX   = re.compile(r"\*(\d+)")
ESCAPED = re.compile(r"\\.|.", re.DOTALL)


class MergeError(Exception):
    pass


# =============================================================================
# Reading
# =============================================================================

class Net:
    def __init__(self, token, total):
        self.token = token
        self.total = total
        self.connections = []
        self.couplings = []
        self.grounded = []
        self.resistors = []
        self.ports = {}


class Spef:
    def __init__(self, path):
        self.path = path
        self.handle = open(path)
        self.number = 0
        self.header = {}
        self.ports = []
        self.line = None

    def fail(self, message):
        raise MergeError(f"{self.path}:{self.number}: {message}")

    def next_line(self):
        for line in self.handle:
            self.number += 1
            text = line.strip()
            if text and not text.startswith("//"):
                return text
        self.handle.close()
        return None

    # Header and ports; the name map goes to the caller line by line
    def read_head(self, name_entry):
        section = None
        while True:
            line = self.next_line()
            if line is None:
                self.fail("the file ends before its first net")
            fields = line.split()
            if fields[0] == "*D_NET":
                break
            if fields[0] in HEADER:
                self.header[fields[0]] = " ".join(fields[1:])
                section = None
            elif fields[0] in ("*NAME_MAP", "*PORTS") and len(fields) == 1:
                section = fields[0]
                self.check_header()
            elif section == "*NAME_MAP" and len(fields) == 2 and INDEX.fullmatch(fields[0]):
                name_entry(int(fields[0][1:]), fields[1])
            elif section == "*PORTS" and len(fields) >= 2 and not fields[0].startswith("*"):
                self.ports.append(line)
            else:
                self.fail(f"line not understood: {line}")
        self.line = line
        self.check_header()

    def check_header(self):
        missing = [key for key in HEADER if key not in self.header]
        if missing:
            self.fail(f"the header has no {' '.join(missing)}")
        self.divider = self.header["*DIVIDER"]
        self.delimiter = self.header["*DELIMITER"]

    def nets(self):
        while self.line is not None:
            yield self.read_net()

    def value(self, text):
        try:
            return float(text)
        except ValueError:
            self.fail(f"{text} is no number")

    def read_net(self):
        fields = self.line.split()
        if fields[0] != "*D_NET" or len(fields) != 3:
            self.fail(f"line not understood: {self.line}")
        net = Net(fields[1], self.value(fields[2]))
        net.place = f"{self.path}:{self.number}"
        section = None
        while True:
            line = self.next_line()
            if line is None:
                self.fail(f"the file ends inside net {net.token}")
            fields = line.split()
            if fields[0] in ("*CONN", "*CAP", "*RES") and len(fields) == 1:
                section = fields[0]
            elif fields[0] == "*END" and len(fields) == 1:
                break
            elif section == "*CONN" and fields[0] in ("*P", "*I") and len(fields) >= 3:
                net.connections.append(fields)
                if fields[0] == "*P":
                    net.ports[fields[1]] = fields[2]
            elif section == "*CAP" and len(fields) == 3:
                net.grounded.append((fields[1], self.value(fields[2])))
            elif section == "*CAP" and len(fields) == 4:
                net.couplings.append((fields[1], fields[2], self.value(fields[3])))
            elif section == "*RES" and len(fields) == 4:
                self.value(fields[3])
                net.resistors.append((fields[1], fields[2], fields[3]))
            else:
                self.fail(f"line not understood in net {net.token}: {line}")
        self.line = self.next_line()
        if self.line is not None and not self.line.startswith("*D_NET"):
            self.fail(f"line not understood: {self.line}")
        self.ground(net)
        return net

    # A coupling capacitor becomes grounded capacitance at each of its nodes
    # that lies on this net, as read_spef does without -keep_capacitive_coupling.
    # The merged file then names no node of another net.
    def ground(self, net):
        pins = {fields[1] for fields in net.connections}
        prefix = net.token + self.delimiter

        def own(node):
            return node in pins or (node.startswith(prefix) and node[len(prefix):].isdigit())

        capacitance = {}
        for node, value in net.grounded:
            if not own(node):
                raise MergeError(f"{net.place}: net {net.token} grounds a capacitor at {node}, which is not on it")
            capacitance[node] = capacitance.get(node, 0.0) + value
        for first, second, value in net.couplings:
            owners = [node for node in (first, second) if own(node)]
            if not owners:
                raise MergeError(f"{net.place}: net {net.token} couples {first} to {second}, neither of which is on it")
            if value > 0:
                for node in owners:
                    capacitance[node] = capacitance.get(node, 0.0) + value
        for first, second, _ in net.resistors:
            for node in (first, second):
                if not own(node):
                    raise MergeError(f"{net.place}: net {net.token} has a resistor at {node}, which is not on it")
        net.grounded = list(capacitance.items())
        net.couplings = []
        net.pins = pins
        net.prefix = prefix


# =============================================================================
# Writing
# =============================================================================

def net_text(token, total, connections, grounded, resistors):
    lines = [f"*D_NET {token} {total:.6g}", "*CONN"]
    lines += [" ".join(fields) for fields in connections]
    lines.append("*CAP")
    lines += [f"{number} {node} {value:.6g}" for number, (node, value) in enumerate(grounded, 1)]
    lines.append("*RES")
    lines += [f"{number} {first} {second} {value}" for number, (first, second, value) in enumerate(resistors, 1)]
    lines.append("*END\n\n")
    return "\n".join(lines)


# The partition's names are indexed into the name map, each copy with its own
# offset, so that one rendering serves all copies
class Partition:
    def __init__(self, path, design):
        self.spef = Spef(path)
        self.names = {}
        self.literal = {}
        self.spef.read_head(self.name_entry)
        if self.spef.header["*DESIGN"].strip('"') != design:
            self.spef.fail(f"the design is {self.spef.header['*DESIGN']}, not {design}")
        self.ports = {line.split()[0]: line.split()[1] for line in self.spef.ports}
        self.largest = max(self.names, default=0)
        self.port_nets = {}
        self.inner = []
        for net in self.spef.nets():
            self.index_net(net)
            if net.ports:
                if len(net.ports) > 1:
                    raise MergeError(f"{net.place}: net {net.token} joins the ports {' '.join(net.ports)}, "
                                     f"which is not supported")
                port = next(iter(net.ports))
                if port not in self.ports:
                    raise MergeError(f"{net.place}: net {net.token} names port {port}, which the port list lacks")
                if port in self.port_nets:
                    raise MergeError(f"{net.place}: port {port} is on two nets")
                self.port_nets[port] = net
            else:
                self.inner.append(net_text(net.token, net.total, net.connections, net.grounded, net.resistors))
        self.inner = "".join(self.inner)

    def name_entry(self, index, name):
        self.names[index] = name

    # A name written out in full gets an index of its own
    def indexed(self, name):
        if INDEX.fullmatch(name):
            return name
        if name not in self.literal:
            self.largest += 1
            self.names[self.largest] = name
            self.literal[name] = f"*{self.largest}"
        return self.literal[name]

    def index_net(self, net):
        delimiter = self.spef.delimiter
        written = net.prefix
        net.token = self.indexed(net.token)
        net.prefix = net.token + delimiter

        def indexed_node(node):
            if node in net.ports:
                return node
            if node in net.pins:
                head, _, tail = node.rpartition(delimiter)
                if not head:
                    self.spef.fail(f"node {node} of net {net.token} is no port of the partition")
                return self.indexed(head) + delimiter + tail
            return net.prefix + node[len(written):]

        net.connections = [[fields[0], indexed_node(fields[1])] + fields[2:] for fields in net.connections]
        net.grounded = [(indexed_node(node), value) for node, value in net.grounded]
        net.resistors = [(indexed_node(first), indexed_node(second), value) for first, second, value in net.resistors]


def unescaped(name):
    return re.sub(r"\\(.)", r"\1", name)


# Both files come from flat databases, so a slash inside a name belongs to
# the name, even where the file's divider is a slash and leaves it bare. The
# merged file escapes each such slash, since the timer would otherwise look
# for a level of hierarchy that the netlist lacks; only the copy's instance is
# divided from its names.
def slashed(name, divider):
    if "/" not in name and divider not in name:
        return name
    parts = []
    for character in ESCAPED.findall(name):
        if character == "/":
            parts.append("\\/")
        elif character == divider:
            parts.append("/")
        else:
            parts.append(character)
    return "".join(parts)


def slashed_node(node, delimiter, divider):
    if node.startswith("*"):
        return node
    head, mark, tail = node.rpartition(delimiter)
    if not mark:
        return slashed(node, divider)
    return slashed(head, divider) + mark + tail


# =============================================================================
# Merge
# =============================================================================

def partition_instances(netlist, partition_name):
    pattern = re.compile(rf"^\s*{re.escape(partition_name)}\s+\\?(\S+)\s*\(")
    with open(netlist) as handle:
        lanes = [match.group(1) for match in map(pattern.match, handle) if match]
    if not lanes:
        raise MergeError(f"{netlist} places no {partition_name}")
    return lanes


def merge(lane_path, top_path, lanes_wanted, out, partition_name, design):
    if len(set(lanes_wanted)) != len(lanes_wanted):
        raise MergeError("the partition copies name an instance twice")
    for path in (lane_path, top_path):
        if not Path(path).is_file():
            raise MergeError(f"no file {path}")
    try:
        return merge_files(lane_path, top_path, lanes_wanted, out, partition_name, design)
    except BaseException:
        Path(f"{out}.partial").unlink(missing_ok=True)
        raise


def merge_files(lane_path, top_path, lanes_wanted, out, partition_name, design):
    partition = Partition(lane_path, partition_name)
    lane_spef = partition.spef
    top_spef = Spef(top_path)
    wanted = set(lanes_wanted)
    found = set()
    lanes = {}
    largest = [0]

    # Top name map
    name_lines = []

    def top_entry(index, name):
        largest[0] = max(largest[0], index)
        name_lines.append(f"*{index} {slashed(name, top_spef.divider)}\n")
        if unescaped(name) in wanted:
            if unescaped(name) in found:
                top_spef.fail(f"the name map holds {name} twice")
            found.add(unescaped(name))
            lanes[f"*{index}"] = name

    top_spef.read_head(top_entry)
    if top_spef.header["*DESIGN"].strip('"') != design:
        top_spef.fail(f"the design is {top_spef.header['*DESIGN']}, not {design}")
    for key in SHARED:
        if top_spef.header[key] != lane_spef.header[key]:
            raise MergeError(f"{key} is {lane_spef.header[key]} in {lane_path} "
                             f"but {top_spef.header[key]} in {top_path}")
    for lane in wanted - found:
        lanes[lane] = lane
    divider = top_spef.divider
    delimiter = top_spef.delimiter
    offsets = {token: largest[0] + 1 + number * (partition.largest + 1)
               for number, token in enumerate(sorted(lanes, key=lambda token: lanes[token]))}

    def lane_text(token, text):
        offset = offsets[token]
        return INDEX.sub(lambda match: f"*{int(match.group(1)) + offset}", text)

    partial = Path(f"{out}.partial")
    with open(partial, "w") as output:
        values = dict(top_spef.header, **{"*DESIGN": f'"{design}"', "*DIVIDER": "/"})
        for key in HEADER:
            output.write(f"{key} {values[key]}\n")

        # Name map: the top's, then each copy's under its instance
        output.write("\n*NAME_MAP\n")
        output.writelines(name_lines)
        del name_lines[:]
        names = [(index, slashed(name, lane_spef.divider)) for index, name in sorted(partition.names.items())]
        for token, lane in lanes.items():
            offset = offsets[token]
            instance = slashed(lane, divider)
            for index, name in names:
                output.write(f"*{index + offset} {instance}/{name}\n")
        output.write("\n*PORTS\n")
        for line in top_spef.ports:
            name, rest = line.split(None, 1)
            output.write(f"{slashed(name, divider)} {rest}\n")
        output.write("\n")

        # Top nets, each joined to the partition nets on its partition pins.
        # The joined net keeps the top net's name whichever side drives it:
        # the timer looks a driver's parasitics up under the highest net
        # connected to the driver, which is the top's.
        joined = {token: set() for token in lanes}
        counts = {"top": 0, "boundary": 0, "pins": 0}
        for net in top_spef.nets():
            counts["top"] += 1
            net.token = slashed_node(net.token, delimiter, divider)
            net.connections = [[fields[0], slashed_node(fields[1], delimiter, divider)] + fields[2:]
                               for fields in net.connections]
            net.grounded = [(slashed_node(node, delimiter, divider), value) for node, value in net.grounded]
            net.resistors = [(slashed_node(first, delimiter, divider), slashed_node(second, delimiter, divider), value)
                             for first, second, value in net.resistors]
            net.prefix = net.token + delimiter
            partners = []
            for fields in net.connections:
                head, _, port = fields[1].rpartition(delimiter)
                if fields[0] == "*I" and head in lanes:
                    if port not in partition.port_nets:
                        raise MergeError(f"{net.place}: net {net.token} reaches {lanes[head]}{divider}{port}, "
                                         f"which no net of the partition holds")
                    if port in joined[head]:
                        raise MergeError(f"{net.place}: {lanes[head]}{divider}{port} is on two nets")
                    joined[head].add(port)
                    partners.append((head, port))
                elif fields[0] == "*I" and fields[3:5] == ["*D", partition_name]:
                    raise MergeError(f"{net.place}: net {net.token} reaches {fields[1]}, "
                                     f"a partition copy that is not to be merged")
            if not partners:
                output.write(net_text(net.token, net.total, net.connections, net.grounded, net.resistors))
                continue

            # The partition pin is one node, and the copy's inner nodes are
            # numbered on from the top net's
            counts["boundary"] += 1
            counts["pins"] += len(partners)
            numbers = [int(node[len(net.prefix):]) for node, _ in net.grounded if node.startswith(net.prefix)]
            numbers += [int(node[len(net.prefix):]) for resistor in net.resistors for node in resistor[:2]
                        if node.startswith(net.prefix)]
            following = max(numbers, default=0) + 1
            total = net.total
            connections = list(net.connections)
            capacitance = dict(net.grounded)
            resistors = list(net.resistors)
            for head, port in partners:
                inner = partition.port_nets[port]
                renumbered = {}

                def node_name(node):
                    nonlocal following
                    if node == port:
                        return f"{head}{delimiter}{port}"
                    if node.startswith(inner.prefix):
                        if node not in renumbered:
                            renumbered[node] = f"{net.token}{delimiter}{following}"
                            following += 1
                        return renumbered[node]
                    return lane_text(head, node)

                total += inner.total
                connections += [[fields[0], node_name(fields[1])] + fields[2:]
                                for fields in inner.connections if fields[0] != "*P"]
                for node, value in inner.grounded:
                    name = node_name(node)
                    capacitance[name] = capacitance.get(name, 0.0) + value
                resistors += [(node_name(first), node_name(second), value) for first, second, value in inner.resistors]
            output.write(net_text(net.token, total, connections, list(capacitance.items()), resistors))

        # Partition nets, once per copy. An output port that no top net
        # reaches keeps its own net under the copy's name.
        open_ports = 0
        for token, lane in lanes.items():
            if not joined[token]:
                raise MergeError(f"no net of {top_path} reaches the partition copy {lane}")
            output.write(lane_text(token, partition.inner))
            for port, inner in partition.port_nets.items():
                if port in joined[token]:
                    continue
                if partition.ports[port] != "O":
                    raise MergeError(f"{lane}{divider}{port} is a partition {partition.ports[port]} port "
                                     f"that no net of {top_path} reaches")
                open_ports += 1
                pin = f"{token}{delimiter}{port}"
                connections = [["*I", pin, "O", "*D", partition_name] if fields[0] == "*P"
                               else [fields[0], lane_text(token, fields[1])] + fields[2:]
                               for fields in inner.connections]
                grounded = [(pin if node == port else lane_text(token, node), value) for node, value in inner.grounded]
                resistors = [tuple(pin if node == port else lane_text(token, node) for node in resistor[:2])
                             + (resistor[2],) for resistor in inner.resistors]
                output.write(net_text(lane_text(token, inner.token), inner.total, connections, grounded,
                                      resistors))
    os.replace(partial, out)

    inner_nets = partition.inner.count("*D_NET ")
    return (f"{counts['top']} top nets, {counts['boundary']} of them joined to partition nets at "
            f"{counts['pins']} pins; {len(lanes)} copies of {inner_nets} partition nets; "
            f"{open_ports} partition outputs open at the top")


def main():
    parser = argparse.ArgumentParser(description="Merge the partition's SPEF into the top's for flat timing")
    parser.add_argument("--lane-spef", type=Path, required=True)
    parser.add_argument("--top-spef", type=Path, required=True)
    parser.add_argument("--lanes", nargs="+", required=True, help="instance names of the partition copies")
    parser.add_argument("--partition", default="egret_lane")
    parser.add_argument("--design", default="egret_cdr")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()
    summary = merge(arguments.lane_spef, arguments.top_spef, arguments.lanes, arguments.out,
                    arguments.partition, arguments.design)
    print(f"merge_spef: {summary}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except MergeError as error:
        print(f"merge_spef: error: {error}", file=sys.stderr)
        sys.exit(1)
