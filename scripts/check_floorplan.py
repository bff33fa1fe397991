# =============================================================================
# check_floorplan.py
# Lane floorplan and scan chains against their targets
# =============================================================================
"""Usage: openroad -python -exit scripts/check_floorplan.py DATABASE

The exit status is 1 when a check fails and 2 when the database can't be read.
"""

import os
import re
import sys

import odb

# =============================================================================
# Targets
# =============================================================================

LANE_WIDTH_UM       = 76.0
PIN_SLICES          = 10
SLICE_GAP_UM        = 0.3
TOP_LAYER           = "M6"
PHY_LAYERS          = {"INPUT": "M3", "OUTPUT": "M5"}
CENTRE_TOLERANCE_UM = 1.0
CHAIN_ROOTS         = ["rclk", "clk_core"]

# The core is sized for 58% of the synthesized cells at their scan twins' area.
# Placement may add up to 8 points of repair and port buffers. Below 57% the
# core was drawn too large.
UTILIZATION_TARGET  = 0.58
UTILIZATION_SLACK   = (0.01, 0.08)

SOUTH_PORTS         = re.compile(r"^(phy_\w+|rclk|rst_rclk_n)(\[\d+\])?$")
RESET_SYNC_FLOP     = re.compile(r"^DFFASRHQN")
SCAN_FLOP           = re.compile(r"^SDF[HL]")
PASS_THROUGH        = re.compile(r"^(BUF|INV|HB)")

failures = []


def fail(message):
    failures.append(message)


def um(value):
    return value / DBU


# =============================================================================
# Database
# =============================================================================

if len(sys.argv) != 2:
    print(__doc__)
    sys.exit(2)

if not os.path.isfile(sys.argv[1]):
    print(f"ERROR: no database {sys.argv[1]}")
    sys.exit(2)

db = odb.dbDatabase.create()
try:
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
except Exception as error:
    print(f"ERROR: can't read {sys.argv[1]}: {error}")
    sys.exit(2)

DBU = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
tech = db.getTech()

# =============================================================================
# Outline and utilization
# =============================================================================

if abs(um(die.dx()) - LANE_WIDTH_UM) > 1e-3 or die.xMin() != 0 or die.yMin() != 0:
    fail(f"die is {um(die.dx()):.3f} um wide from ({um(die.xMin())}, {um(die.yMin())}), "
         f"not {LANE_WIDTH_UM} um from the origin")

# Cells, taps and macros over the core, as sign-off counts it
cell_area = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    cell_area += um(master.getWidth()) * um(master.getHeight())
core_area = um(core.dx()) * um(core.dy())
utilization = cell_area / core_area
low = UTILIZATION_TARGET - UTILIZATION_SLACK[0]
high = UTILIZATION_TARGET + UTILIZATION_SLACK[1]
print(f"outline {um(die.dx()):.3f} x {um(die.dy()):.3f} um, core {um(core.dx()):.3f} x "
      f"{um(core.dy()):.3f} um, utilization {100 * utilization:.1f}%")
if not low <= utilization <= high:
    fail(f"utilization {100 * utilization:.1f}% lies outside {100 * low:.0f} to {100 * high:.0f}%")

# =============================================================================
# Keep-outs
# =============================================================================

# Every cell is placed inside the core, so the die margin stays free for the pins
for inst in block.getInsts():
    if not inst.isPlaced():
        fail(f"{inst.getName()} is not placed")
        continue
    box = inst.getBBox()
    if box.xMin() < core.xMin() or box.xMax() > core.xMax() \
            or box.yMin() < core.yMin() or box.yMax() > core.yMax():
        fail(f"{inst.getName()} lies outside the core")

for blockage in block.getBlockages():
    fail(f"unexpected placement blockage at {blockage.getBBox().xMin()}")


# Vertical supply straps, taken from the grid itself
straps = {}
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for wire in swire.getWires():
            if not wire.isVia() and wire.getDY() > wire.getDX():
                straps.setdefault(wire.getTechLayer().getName(), []).append((wire.xMin(), wire.xMax()))


def under_strap(layer, x_min, x_max):
    return any(x_max > low and x_min < high for low, high in straps.get(layer, []))


# =============================================================================
# Pins
# =============================================================================

slice_width = die.dx() / PIN_SLICES
centre = die.xMin() + die.dx() / 2
south_count = 0
north_count = 0
for bterm in block.getBTerms():
    name = bterm.getName()
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if not boxes:
        fail(f"port {name} has no pin")
        continue
    box = boxes[0]
    layer = box.getTechLayer().getName()
    x_centre = (box.xMin() + box.xMax()) / 2

    if tech.findLayer(layer).getRoutingLevel() > tech.findLayer(TOP_LAYER).getRoutingLevel():
        fail(f"port {name} is on {layer}, above {TOP_LAYER}")
    if under_strap(layer, box.xMin(), box.xMax()):
        fail(f"port {name} lies under a {layer} supply strap")

    if SOUTH_PORTS.match(name):
        south_count += 1
        if box.yMin() != die.yMin():
            fail(f"port {name} is not on the south edge")
    else:
        north_count += 1
        if box.yMax() != die.yMax():
            fail(f"port {name} is not on the north edge")

    if name in ("rclk", "rst_rclk_n", "clk_core", "rst_core_n"):
        if abs(um(x_centre - centre)) > CENTRE_TOLERANCE_UM:
            fail(f"port {name} is {um(x_centre - centre):.2f} um from the edge's centre")

    match = re.match(r"^phy_(symbols|phase|threshold)\[(\d+)\]$", name)
    if match:
        bits = {"symbols": 40, "phase": 7, "threshold": 42}[match.group(1)]
        pin = int(match.group(2)) // bits
        slice_min = die.xMin() + pin * slice_width
        slice_max = slice_min + slice_width
        gap = SLICE_GAP_UM * DBU
        if not slice_min + gap <= x_centre <= slice_max - gap:
            fail(f"port {name} lies outside slice {pin} or its gaps")
        expected = PHY_LAYERS[bterm.getIoType()]
        if layer != expected:
            fail(f"port {name} is on {layer}, not {expected}")
print(f"ports: {south_count} south, {north_count} north")

# =============================================================================
# Routing layers
# =============================================================================

top_level = tech.findLayer(TOP_LAYER).getRoutingLevel()
if block.getMaxRoutingLayer() < 1 or block.getMaxRoutingLayer() > top_level:
    fail(f"routing layers end at level {block.getMaxRoutingLayer()}, not at {TOP_LAYER} or below")

for net in block.getNets():
    for swire in net.getSWires():
        for wire in swire.getWires():
            if wire.isVia():
                continue
            if wire.getTechLayer().getRoutingLevel() > top_level:
                fail(f"supply wire of {net.getName()} on {wire.getTechLayer().getName()}")
                break

for name in ("VDD", "VSS"):
    net = block.findNet(name)
    pins = [box.getTechLayer().getName()
            for bterm in (net.getBTerms() if net else [])
            for bpin in bterm.getBPins() for box in bpin.getBoxes() if box.getTechLayer()]
    if not pins or set(pins) != {TOP_LAYER}:
        fail(f"supply {name} has pins on {sorted(set(pins))}, not on {TOP_LAYER} alone")

# =============================================================================
# Macros
# =============================================================================

for inst in block.getInsts():
    if inst.getMaster().isBlock():
        fail(f"macro {inst.getName()} ({inst.getMaster().getName()}, {inst.getOrient()}): "
             "the lane holds standard cells only")

# =============================================================================
# Scan chains
# =============================================================================


def driver(net):
    """The output pin or input port that drives a net."""
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_root(iterm):
    """The port at the root of a clock pin, through buffers and clock gates."""
    for _ in range(64):
        net = iterm.getNet()
        if net is None:
            return None
        source = driver(net)
        if source is None:
            return None
        if isinstance(source, odb.dbBTerm):
            return source.getName()
        inst = source.getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            iterm = inst.findITerm("CLK")
        elif PASS_THROUGH.match(master):
            iterm = inst.findITerm("A")
        else:
            return None
    return None


def reaches_port(iterm, port):
    """True when a pin is driven by a port through buffers and inverters only."""
    for _ in range(64):
        net = iterm.getNet()
        if net is None:
            return False
        source = driver(net)
        if source is None:
            return False
        if isinstance(source, odb.dbBTerm):
            return source.getName() == port
        inst = source.getInst()
        if not PASS_THROUGH.match(inst.getMaster().getName()):
            return False
        iterm = inst.findITerm("A")
    return False


def takes_outside_data(inst, root):
    """D from a port or from a register of another tree: a synchronizer's first stage."""
    iterm = inst.findITerm("D")
    for _ in range(64):
        net = iterm.getNet()
        if net is None:
            return False
        source = driver(net)
        if source is None:
            return False
        if isinstance(source, odb.dbBTerm):
            return True
        source_inst = source.getInst()
        master = source_inst.getMaster()
        if master.isSequential():
            clock = source_inst.findITerm("CLK")
            return clock is not None and clock_root(clock) != root
        if not PASS_THROUGH.match(master.getName()):
            return False
        iterm = source_inst.findITerm("A")
    return False


def next_in_chain(net):
    """The SI pins and scan output ports that a net reaches through buffers and inverters."""
    found = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current.getId() in seen:
            continue
        seen.add(current.getId())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                found.append(bterm)
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if iterm.getMTerm().getName() == "SI" and SCAN_FLOP.match(master):
                found.append(iterm)
            elif PASS_THROUGH.match(master):
                output = inst.findITerm("Y")
                if output is not None and output.getNet() is not None:
                    pending.append(output.getNet())
    return found


scan_flops = {}
for inst in block.getInsts():
    master = inst.getMaster()
    name = master.getName()
    if SCAN_FLOP.match(name):
        scan_flops[inst.getName()] = inst
        if not reaches_port(inst.findITerm("SE"), "scan_enable"):
            fail(f"scan flop {inst.getName()} has SE off scan_enable")
    elif master.isSequential() and not name.startswith("ICG") and not RESET_SYNC_FLOP.match(name):
        fail(f"register {inst.getName()} ({name}) is not a scan flop")

in_chain = {}
for chain, root in enumerate(CHAIN_ROOTS):
    scan_in = block.findBTerm(f"scan_in[{chain}]")
    scan_out = f"scan_out[{chain}]"
    if scan_in is None or block.findBTerm(scan_out) is None:
        fail(f"chain {chain} has no scan_in[{chain}] or {scan_out} port")
        continue
    net = scan_in.getNet()
    order = []
    ended = False
    while net is not None and len(order) <= len(scan_flops):
        targets = next_in_chain(net)
        if len(targets) != 1:
            fail(f"chain {chain} forks or breaks after {len(order)} flops ({len(targets)} successors)")
            break
        target = targets[0]
        if isinstance(target, odb.dbBTerm):
            if target.getName() != scan_out:
                fail(f"chain {chain} ends on {target.getName()}, not {scan_out}")
            ended = True
            break
        inst = target.getInst()
        order.append(inst)
        net = inst.findITerm("QN").getNet()
    if not ended:
        fail(f"chain {chain} does not reach {scan_out}")

    falling_seen_after_rising = False
    rising_seen = False
    for inst in order:
        name = inst.getName()
        if name in in_chain:
            fail(f"{name} is in chains {in_chain[name]} and {chain}")
        in_chain[name] = chain
        flop_root = clock_root(inst.findITerm("CLK"))
        if flop_root != root:
            fail(f"chain {chain} ({root}) holds {name} of the {flop_root} tree")
        if inst.getMaster().getName().startswith("SDFL"):
            falling_seen_after_rising |= rising_seen
        else:
            rising_seen = True
    if falling_seen_after_rising:
        fail(f"chain {chain} has a falling-edge flop after a rising-edge one")
    if order and takes_outside_data(order[-1], root):
        fail(f"chain {chain} ends on {order[-1].getName()}, which takes data from outside its tree")
    print(f"chain {chain}: {len(order)} flops on {root}")

for name in scan_flops:
    if name not in in_chain:
        fail(f"scan flop {name} is in no chain")

# =============================================================================
# Flow settings
# =============================================================================

# The stage scripts must aim at the same targets as this check
FLOW = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "lane")
SETTINGS = [
    ("common.tcl", r"^set target_utilization\s+([\d.]+)", str(UTILIZATION_TARGET)),
    ("common.tcl", r"^set lane_width\s+([\d.]+)", str(LANE_WIDTH_UM)),
    ("floorplan.tcl", r"^set_routing_layers -signal M\d+-(M\d+)", TOP_LAYER),
    ("pdn.tcl", r"^define_pdn_grid .*-pins (M\d+)", TOP_LAYER),
    ("config.mk", r"^export CORNER\s*=\s*(\S+)", "WC"),
]
for name, pattern, expected in SETTINGS:
    try:
        text = open(os.path.join(FLOW, name)).read()
    except OSError as error:
        fail(f"can't read flow setting in {name}: {error}")
        continue
    found = re.search(pattern, text, re.M)
    if found is None or found.group(1) != expected:
        fail(f"{name} sets {found.group(1) if found else 'nothing'} where {expected} is expected")

# =============================================================================
# Verdict
# =============================================================================

for message in failures[:50]:
    print(f"FAIL: {message}")
if len(failures) > 50:
    print(f"FAIL: {len(failures) - 50} more")
print("FLOORPLAN CHECK " + ("FAILED" if failures else "PASSED"))
sys.exit(1 if failures else 0)
