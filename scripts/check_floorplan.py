#!/usr/bin/env python3
"""Hold the placed slice and its flow settings to the floorplan and scan targets.

Run with `openroad -exit -no_init -no_splash -python scripts/check_floorplan.py`. A database is an .odb file, or a
.def file read over the platform's LEFs. Each miss prints a FAIL line, and any miss gives exit status 1.
"""
import argparse
import os
import pathlib
import re
import sys
import tomllib

import odb

UTILIZATION_PCT = 54.0
UTILIZATION_TOLERANCE_PCT = 1.5
SCAN_CHAINS = 4
SCAN_FLOP = re.compile(r"^SDFH")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")
SYNCHRONIZER_FIRST_STAGE = re.compile(r"u_sync\.stage1")

parser = argparse.ArgumentParser()
parser.add_argument("--placed", default="build/ha_slice/4_place.odb")
parser.add_argument("--floorplan", default="build/ha_slice/2_floorplan.odb")
parser.add_argument("--config", default="flow/ha_slice/config.mk")
parser.add_argument("--limits", default="signoff/ha_slice.limits.toml")
args = parser.parse_args()

failures = []


def check(passed, name, detail):
    print(f"{'ok  ' if passed else 'FAIL'} {name}: {detail}")
    if not passed:
        failures.append(name)


def settings(path):
    found = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"^\s*(?:export\s+)?([A-Z_]+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            found[match.group(1)] = match.group(2)
    return found


def load(path):
    db = odb.dbDatabase.create()
    if path.endswith(".def"):
        lef = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
        odb.read_lef(db, str(lef / "asap7_tech_1x_201209.lef"))
        for name in ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
                     "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_64x64.lef", "fakeregfile_128x64.lef"):
            odb.read_lef(db, str(lef / name))
        odb.read_def(db.getTech(), path)
    else:
        odb.read_db(db, path)
    return db, db.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


config = settings(args.config)
limits = tomllib.loads(pathlib.Path(args.limits).read_text())

# starting utilization
start_db, start = load(args.floorplan)
core = start.getCoreArea()
used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in start.getInsts()
           if inst.getMaster().getType() not in ("CORE_WELLTAP", "ENDCAP"))
utilization = 100.0 * used / (core.dx() * core.dy())
check(abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT, "utilization",
      f"{utilization:.1f}% of the core at the start, target {UTILIZATION_PCT:.0f}%")
check(float(config.get("CORE_UTILIZATION", 0)) == UTILIZATION_PCT, "utilization setting",
      f"CORE_UTILIZATION = {config.get('CORE_UTILIZATION')}")

db, block = load(args.placed)
die = block.getDieArea()
core = block.getCoreArea()
core_box = box(core)
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
check(len(macros) == 5, "register files", f"{len(macros)} placed")

# register files face the logic
core_centre_x = (core.xMin() + core.xMax()) / 2
west_side = 0
for inst in macros:
    outline = inst.getBBox()
    centre_x = (outline.xMin() + outline.xMax()) / 2
    pins = [iterm.getBBox() for iterm in inst.getITerms() if iterm.getSigType() == "SIGNAL"]
    pin_x = sum((pin.xMin() + pin.xMax()) / 2 for pin in pins) / len(pins)
    facing = (pin_x - centre_x) * (core_centre_x - centre_x) > 0
    check(facing, "orientation", f"{inst.getName()} is {inst.getOrient()}, pin edge "
          f"{'towards' if facing else 'away from'} the logic")
    west_side += centre_x < core_centre_x

# keep-outs
halo_x = round(float(config.get("MACRO_HALO_X", 0)) * block.getDbUnitsPerMicron())
halo_y = round(float(config.get("MACRO_HALO_Y", 0)) * block.getDbUnitsPerMicron())
check(halo_x > 0 and halo_y > 0, "keep-out setting",
      f"MACRO_HALO_X = {config.get('MACRO_HALO_X')}, MACRO_HALO_Y = {config.get('MACRO_HALO_Y')}")
rows = [box(row.getBBox()) for row in block.getRows()]
cells = [(inst.getName(), box(inst.getBBox())) for inst in block.getInsts()
         if not inst.getMaster().isBlock() and inst.isPlaced()]
for inst in macros:
    outline = inst.getBBox()
    keep_out = (outline.xMin() - halo_x, outline.yMin() - halo_y, outline.xMax() + halo_x, outline.yMax() + halo_y)
    intruders = [name for name, shape in cells if overlaps(shape, keep_out)]
    crossing = [shape for shape in rows if overlaps(shape, keep_out)]
    check(not intruders and not crossing, "keep-out",
          f"{inst.getName()}: {len(crossing)} rows and {len(intruders)} cells within "
          f"{microns(block, halo_x)} x {microns(block, halo_y)} um")
    check(box(outline)[0] >= core_box[0] and box(outline)[2] <= core_box[2] and box(outline)[1] >= core_box[1]
          and box(outline)[3] <= core_box[3], "macro inside core", inst.getName())

# pin edges
# the mesh port, configuration, status, scan and clock on the north short end, the die-to-die port on the south
# short end, all on M3 and M5
long_edge_west = die.dx() < die.dy() and west_side == len(macros)
check(long_edge_west, "register files", "in one column on the west long edge")
tech = db.getTech()
top_layer = tech.findLayer(limits["routing"]["top_layer"]).getRoutingLevel()
supply_layer = limits["routing"]["top_supply_layer"]
off_edge = []
too_high = []
supply_pins = set()
for bterm in block.getBTerms():
    for bpin in bterm.getBPins():
        for shape in bpin.getBoxes():
            layer = shape.getTechLayer()
            if bterm.getSigType() in ("POWER", "GROUND"):
                supply_pins.add((bterm.getName(), layer.getName()))
                continue
            if bterm.getName().startswith("d2d_"):
                on_edge = shape.yMin() == die.yMin()
            else:
                on_edge = shape.yMax() == die.yMax()
            if not on_edge:
                off_edge.append(bterm.getName())
            if layer.getRoutingLevel() > top_layer or layer.getName() not in ("M3", "M5"):
                too_high.append(f"{bterm.getName()} on {layer.getName()}")
check(not off_edge, "pin edge", f"{len(off_edge)} signal pins off their short end {off_edge[:4]}")
check(not too_high, "pin layers", f"{len(too_high)} signal pins not on M3 or M5 {too_high[:4]}")
check(supply_pins and all(layer == supply_layer for _, layer in supply_pins), "supply pins",
      f"{sorted(supply_pins)} on {supply_layer}")

# routing layers
check(config.get("MAX_ROUTING_LAYER") == limits["routing"]["top_layer"], "routing layers",
      f"MIN_ROUTING_LAYER = {config.get('MIN_ROUTING_LAYER')}, MAX_ROUTING_LAYER = {config.get('MAX_ROUTING_LAYER')}, "
      f"limit {limits['routing']['top_layer']}")
high_wires = {swire.getNet().getName() for net in block.getNets() for swire in net.getSWires()
              for shape in swire.getWires() if (shape.getTechLayer() and
                                                shape.getTechLayer().getRoutingLevel() > top_layer)}
check(not high_wires, "grid layers", f"no supply wire above {limits['routing']['top_layer']} {sorted(high_wires)}")


# scan chains
def scan_successors(net, seen):
    found = [bterm for bterm in net.getBTerms() if bterm.getName().startswith("scan_out")]
    for iterm in net.getITerms():
        inst = iterm.getInst()
        name = iterm.getMTerm().getName()
        if SCAN_FLOP.match(inst.getMaster().getName()) and name == "SI":
            found.append(inst)
        elif (PASS_THROUGH.match(inst.getMaster().getName()) and iterm.isInputSignal()
              and inst.getName() not in seen):
            seen.add(inst.getName())
            output = [term for term in inst.getITerms() if term.isOutputSignal()][0]
            if output.getNet():
                found.extend(scan_successors(output.getNet(), seen))
    return found


scan_flops = {inst.getName() for inst in block.getInsts() if SCAN_FLOP.match(inst.getMaster().getName())}
chained = set()
complete = 0
for chain in range(SCAN_CHAINS):
    scan_in = block.findBTerm(f"scan_in[{chain}]")
    net = scan_in.getNet() if scan_in else None
    length = 0
    end = None
    last = None
    while net is not None:
        successors = scan_successors(net, set())
        if len(successors) != 1:
            break
        step = successors[0]
        if isinstance(step, odb.dbBTerm):
            end = step.getName()
            break
        if step.getName() in chained:
            break
        chained.add(step.getName())
        last = step.getName()
        length += 1
        output = step.findITerm("QN")
        net = output.getNet()
    whole = end == f"scan_out[{chain}]" and length > 0
    complete += whole
    check(whole, "scan chain", f"scan_in[{chain}] to {end}: {length} flops")
    if last:
        check(not SYNCHRONIZER_FIRST_STAGE.search(last), "chain end", f"chain {chain} ends on {last}")
check(complete == SCAN_CHAINS and config.get("SCAN_CHAINS") == str(SCAN_CHAINS), "scan chains",
      f"{complete} whole chains, SCAN_CHAINS = {config.get('SCAN_CHAINS')}, target {SCAN_CHAINS}")
check(scan_flops and chained == scan_flops, "scan flops",
      f"{len(chained)} of {len(scan_flops)} scan flops on a chain")

if failures:
    print(f"check_floorplan: {len(failures)} misses")
    sys.exit(1)
print("check_floorplan: floorplan and scan targets met")
