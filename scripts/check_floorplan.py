# ============================================================================
# check_floorplan.py : floorplan, pin, macro and scan targets
# ============================================================================

# Usage: openroad -python scripts/check_floorplan.py FLOORPLAN.odb PLACED.odb [--any-utilization]
#
# The die must be the outline fixed at RTL freeze. With --any-utilization,
# as for the 1 GHz grade, the utilization at the floorplan is given for
# information only.

import re
import sys
import tomllib
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parent.parent

# Targets
UTILIZATION = 0.54
UTILIZATION_TOLERANCE = 0.005
DIE_UM = (201.42, 155.52)
ASPECT = 1.3
ASPECT_TOLERANCE = 0.03
CHANNEL_UM = 5.0
KEEP_OUT_X_UM = 1.0
KEEP_OUT_Y_UM = 0.54
NORTH_SHARE = 0.47
CORNER_UM = 10.0
MACROS = {"fakeregfile_128x64": 14, "fakeram7_256x32": 4, "fakeram_256x64": 2}
ORIENTATIONS = {"R0", "MY"}
EDGE_LAYERS = {"west": {"M4", "M6"}, "east": {"M4", "M6"}, "north": {"M5", "M7"}, "south": {"M5", "M7"}}
SIGNAL_LAYERS = [f"M{index}" for index in range(1, 8)]
CHAINS = 16
CHAIN_CLOCKS = ["clk"] * 15 + ["ring_clk"]
BALANCE = 0.02

failures = []


def fail(message):
    failures.append(message)


def load(path):
    db = odb.dbDatabase.create()
    if odb.read_db(db, str(path)) is None:
        sys.exit(f"check_floorplan: cannot read {path}")
    return db.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_of(block, inst):
    box = inst.getBBox()
    return tuple(microns(block, value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def core_of(block):
    core = block.getCoreArea()
    return tuple(microns(block, value) for value in (core.xMin(), core.yMin(), core.xMax(), core.yMax()))


def near(a, b, tolerance=0.05):
    return abs(a - b) <= tolerance


# ----------------------------------------------------------------------------
# Outline and utilization at the floorplan
# ----------------------------------------------------------------------------

def check_outline(block, any_utilization):
    left, bottom, right, top = core_of(block)
    width, height = right - left, top - bottom
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName().startswith("TAPCELL"):
            continue
        used += microns(block, master.getWidth()) * microns(block, master.getHeight())
    utilization = used / (width * height)
    die = block.getDieArea()
    die_width, die_height = microns(block, die.dx()), microns(block, die.dy())
    if not (near(die_width, DIE_UM[0], 0.01) and near(die_height, DIE_UM[1], 0.01)):
        fail(f"die is {die_width:.2f} x {die_height:.2f} um, not the outline of {DIE_UM[0]} x {DIE_UM[1]} um")
    if not any_utilization and abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        fail(f"utilization at the floorplan is {100 * utilization:.1f}%, not {100 * UTILIZATION:.0f}%")
    if abs(width / height - ASPECT) > ASPECT_TOLERANCE:
        fail(f"core is {width:.1f} x {height:.1f} um, aspect {width / height:.3f}, not {ASPECT}")
    print(f"outline: core {width:.3f} x {height:.3f} um, aspect {width / height:.3f}, utilization {100 * utilization:.2f}%")


# ----------------------------------------------------------------------------
# Macros, channels and keep-outs
# ----------------------------------------------------------------------------

def check_macros(block):
    core = core_of(block)
    left, bottom, right, top = core
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    counts = {}
    for inst in macros:
        counts[inst.getMaster().getName()] = counts.get(inst.getMaster().getName(), 0) + 1
    if counts != MACROS:
        fail(f"macros are {counts}, not {MACROS}")

    boxes = {inst.getName(): box_of(block, inst) for inst in macros}
    for inst in macros:
        name = inst.getName()
        x0, y0, x1, y1 = boxes[name]
        orient = inst.getOrient()
        if orient not in ORIENTATIONS:
            fail(f"{name} is in orientation {orient}")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            fail(f"{name} is {inst.getPlacementStatus()}, not fixed")
        if not (near(y0, bottom) or near(y1, top) or near(x1, right)):
            fail(f"{name} is not flush with a core edge")

        # The pin edge faces a channel clear of other macros and the core edge
        if orient == "R0":
            front = [bx1 for other, (bx0, by0, bx1, by1) in boxes.items()
                     if other != name and bx1 <= x0 + 1e-3 and by0 < y1 and by1 > y0]
            clear = x0 - max(front + [left])
        else:
            front = [bx0 for other, (bx0, by0, bx1, by1) in boxes.items()
                     if other != name and bx0 >= x1 - 1e-3 and by0 < y1 and by1 > y0]
            clear = min(front + [right]) - x1
        if clear < CHANNEL_UM - 0.01:
            fail(f"{name} has a {clear:.2f} um channel at its pins")

    # Data-flow sides
    for inst in macros:
        name = inst.getName()
        x0, y0, x1, y1 = boxes[name]
        if name.startswith(("u_left_staging", "u_run_buffer")) and not near(y0, bottom):
            fail(f"{name} is not on the south edge")
        if name.startswith("u_right_staging") and not near(y1, top):
            fail(f"{name} is not on the north edge")
        if name.startswith("u_pair_fifo") and not near(x1, right):
            fail(f"{name} is not on the east edge")
    left_row = [box for name, box in boxes.items() if name.startswith("u_left_staging")]
    if left_row and min(box[0] for box in left_row) > left + CHANNEL_UM + 0.5:
        fail("the left staging row does not start at the west end")
    right_row = [box for name, box in boxes.items() if name.startswith("u_right_staging")]
    if right_row and not near(max(box[2] for box in right_row), right):
        fail("the right staging row does not end at the east edge")

    # Rows keep out of the halo around each macro
    rows = []
    for row in block.getRows():
        box = row.getBBox()
        rows.append(tuple(microns(block, value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    for name, (x0, y0, x1, y1) in boxes.items():
        inside = sum(1 for rx0, ry0, rx1, ry1 in rows
                     if rx0 < x1 + KEEP_OUT_X_UM - 1e-3 and rx1 > x0 - KEEP_OUT_X_UM + 1e-3
                     and ry0 < y1 + KEEP_OUT_Y_UM - 1e-3 and ry1 > y0 - KEEP_OUT_Y_UM + 1e-3)
        if inside:
            fail(f"{inside} rows enter the keep-out of {name}")
    print(f"macros: {len(macros)} placed, orientations {sorted({inst.getOrient() for inst in macros})}")
    return boxes


# ----------------------------------------------------------------------------
# Pins and layers
# ----------------------------------------------------------------------------

def pin_edge(block, bterm):
    die = block.getDieArea()
    box = bterm.getBBox()
    layers = {shape.getTechLayer().getName() for pin in bterm.getBPins() for shape in pin.getBoxes()}
    if box.xMin() <= die.xMin():
        return "west", layers, box
    if box.xMax() >= die.xMax():
        return "east", layers, box
    if box.yMin() <= die.yMin():
        return "south", layers, box
    if box.yMax() >= die.yMax():
        return "north", layers, box
    return "inside", layers, box


def expected_edge(name):
    if name.startswith("left_"):
        return "west"
    if name.startswith("right_"):
        return "north"
    if name.startswith("pair_"):
        return "east"
    return "south"


def check_pins(block):
    left, _, right, _ = core_of(block)
    sides = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        edge, layers, box = pin_edge(block, bterm)
        sides[edge] = sides.get(edge, 0) + 1
        want = expected_edge(name)
        if edge != want:
            fail(f"pin {name} is on the {edge} edge, not the {want}")
            continue
        if not layers <= EDGE_LAYERS[edge]:
            fail(f"pin {name} is on {sorted(layers)}, not {sorted(EDGE_LAYERS[edge])}")
        center = microns(block, (box.xMin() + box.xMax()) / 2)
        if name.startswith("right_") and center > left + NORTH_SHARE * (right - left) + 0.05:
            fail(f"pin {name} lies east of the north edge's west {100 * NORTH_SHARE:.0f}%")
        if name == "clk" and center > left + CORNER_UM:
            fail(f"clk lies {center - left:.1f} um from the south-west corner")
    print(f"pins: {dict(sorted(sides.items()))}")


def check_layers(block):
    tcl = "\n".join(path.read_text() for path in sorted((ROOT / "flow").glob("*.tcl")))
    for signal, clock in re.findall(r"set_routing_layers\s+-signal\s+(\S+)\s+-clock\s+(\S+)", tcl):
        for span in (signal, clock):
            if not all(layer in SIGNAL_LAYERS for layer in span.split("-")):
                fail(f"the flow routes on {span}, beyond M1 to M7")
    if not re.search(r"set_routing_layers", tcl):
        fail("the flow sets no routing layers")
    limits = tomllib.loads((ROOT / "signoff" / "mju.limits.toml").read_text())
    if limits["routing"]["top_layer"] not in SIGNAL_LAYERS:
        fail("the specification's top signal layer is not within M1 to M7")
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is not None:
            for layer in {shape.getTechLayer().getName() for shape in wire.getShapes() if not shape.isVia()}:
                if layer not in SIGNAL_LAYERS:
                    fail(f"net {net.getName()} is routed on {layer}")


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def through_buffers(net):
    """The net behind any buffers that repair inserted."""
    while net is not None:
        driver = driver_of(net)
        if driver is None or not driver.getInst().getMaster().getName().startswith("BUF"):
            return net
        net = driver.getInst().findITerm("A").getNet()
    return None


def clock_of(inst):
    net = inst.findITerm("CLK").getNet()
    while net is not None:
        ports = [bterm.getName() for bterm in net.getBTerms()]
        if ports:
            return ports[0]
        driver = driver_of(net)
        if driver is None:
            return None
        cell = driver.getInst()
        upstream = cell.findITerm("CLK") or cell.findITerm("A")
        if upstream is None:
            return None
        net = upstream.getNet()
    return None


def first_stage(inst):
    match = re.match(r"(.*_sync)\.stage", inst.getName())
    if not match:
        return False
    driver = driver_of(inst.findITerm("D").getNet())
    return driver is None or not driver.getInst().getName().startswith(match.group(1) + ".stage")


def check_scan(block):
    scan_flops = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
    plain = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("DFF")]
    if plain:
        fail(f"{len(plain)} flops have no scan, such as {plain[0]}")

    enable = block.findBTerm("scan_en").getNet()
    for inst in scan_flops.values():
        if through_buffers(inst.findITerm("SE").getNet()) != enable:
            fail(f"{inst.getName()}/SE is not on scan_en")
            break

    # Loads of each net on scan inputs, to walk the chains
    by_input = {}
    for inst in scan_flops.values():
        net = through_buffers(inst.findITerm("SI").getNet())
        if net is not None:
            by_input.setdefault(net.getId(), []).append(inst)

    seen = set()
    lengths = {}
    for chain in range(CHAINS):
        net = block.findBTerm(f"scan_in[{chain}]").getNet()
        members = []
        while net is not None:
            loads = by_input.get(net.getId(), [])
            if len(loads) != 1:
                break
            inst = loads[0]
            if inst.getName() in seen:
                fail(f"chain {chain} loops at {inst.getName()}")
                break
            seen.add(inst.getName())
            members.append(inst)
            net = inst.findITerm("QN").getNet()
        out = block.findBTerm(f"scan_out[{chain}]").getNet()
        if not members or through_buffers(out) != net:
            fail(f"chain {chain} does not reach scan_out[{chain}]")
            continue
        clocks = {clock_of(inst) for inst in members}
        if clocks != {CHAIN_CLOCKS[chain]}:
            fail(f"chain {chain} is clocked by {sorted(map(str, clocks))}, not {CHAIN_CLOCKS[chain]}")
        if first_stage(members[-1]):
            fail(f"chain {chain} ends on a synchronizer's first stage, {members[-1].getName()}")
        lengths[chain] = len(members)
    if len(seen) != len(scan_flops):
        fail(f"{len(scan_flops) - len(seen)} scan flops are on no chain")
    core = [lengths[chain] for chain in lengths if CHAIN_CLOCKS[chain] == "clk"]
    if core and (max(core) - min(core)) > BALANCE * max(core):
        fail(f"core chains range from {min(core)} to {max(core)} flops")
    print(f"scan: {len(lengths)} chains, core {min(core, default=0)} to {max(core, default=0)} flops, "
          f"ring {lengths.get(CHAINS - 1, 0)}, {len(seen)} of {len(scan_flops)} scan flops")


def main():
    any_utilization = sys.argv[3:] == ["--any-utilization"]
    if len(sys.argv) != 3 and not any_utilization:
        sys.exit("usage: openroad -python scripts/check_floorplan.py FLOORPLAN.odb PLACED.odb [--any-utilization]")
    check_outline(load(sys.argv[1]), any_utilization)
    placed = load(sys.argv[2])
    check_macros(placed)
    check_pins(placed)
    check_layers(placed)
    check_scan(placed)
    for message in failures:
        print(f"FAILED: {message}")
    if failures:
        sys.exit(1)
    print("check_floorplan: every target is met")


main()
