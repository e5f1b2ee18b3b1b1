import argparse
import re
import sys
from collections import defaultdict

import odb

parser = argparse.ArgumentParser(description="Add the antenna data of every signal pin to an abstract LEF.")
parser.add_argument("--db", required=True, help="final database")
parser.add_argument("--lef", required=True, help="abstract written by write_abstract_lef")
parser.add_argument("--output", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--ratios", required=True, help="worst cumulative ratio of each input net, from handoff_abstract.tcl")
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.db)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
tech = db.getTech()


def area(box):
    return (box.xMax() - box.xMin()) * (box.yMax() - box.yMin()) / dbu / dbu


# AREAS OF ONE PORT NET
# Gate and diffusion areas are summed from the LEF antenna data of the cell pins on the net.
# Metal and cut areas are the net's routed shapes inside the block and its pin shape, summed
# per layer. Shapes that overlap at bends are counted twice, which errs on the safe side.
def port_areas(bterm):
    net = bterm.getNet()
    gate = 0.0
    diff = 0.0
    metal = defaultdict(float)
    cut = defaultdict(float)
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        if mterm.hasDefaultAntennaModel():
            gate += sum(value for value, layer in mterm.getDefaultAntennaModel().getGateArea())
        diff += sum(value for value, layer in mterm.getDiffArea())
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            metal[box.getTechLayer().getName()] += area(box)
    wire = net.getWire()
    if wire is not None:
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        path_shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(path_shape):
                shape = path_shape.shape
                if not shape.isVia():
                    metal[path_shape.layer.getName()] += area(shape.getBox())
                    continue
                via = shape.getTechVia() or shape.getVia()
                for via_box in via.getBoxes():
                    layer = via_box.getTechLayer()
                    target = cut if layer.getType() == "CUT" else metal
                    target[layer.getName()] += area(via_box)
    return gate, diff, metal, cut


def layer_order(name):
    return tech.findLayer(name).getNumber()


# RATIOS INSIDE THE BLOCK
ratios = {}
with open(args.ratios) as ratio_file:
    for line in ratio_file:
        name, ratio, limit, *layer = line.split()
        ratios[name] = f"{float(ratio):.1f} {float(limit):.0f} {layer[0] if layer else '-'}"

# PIN STATEMENTS
pins = {}
report = ["pin direction gate_um2 diff_um2 metal_um2 cumulative_ratio limit layer"]
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    gate, diff, metal, cut = port_areas(bterm)
    lines = []
    for name in sorted(metal, key=layer_order):
        lines.append(f"    ANTENNAPARTIALMETALAREA {metal[name]:.4f} LAYER {name} ;")
    for name in sorted(cut, key=layer_order):
        lines.append(f"    ANTENNAPARTIALCUTAREA {cut[name]:.4f} LAYER {name} ;")
    if diff > 0:
        lines.append(f"    ANTENNADIFFAREA {diff:.4f} ;")
    if gate > 0:
        lines.append("    ANTENNAMODEL OXIDE1 ;")
        lines.append(f"      ANTENNAGATEAREA {gate:.4f} ;")
    pins[bterm.getName()] = "\n".join(lines)
    ratio = ratios.get(bterm.getName(), "- - -")
    report.append(f"{bterm.getName()} {bterm.getIoType().lower()} {gate:.4f} {diff:.4f} {sum(metal.values()):.3f} {ratio}")

# ABSTRACT
# The statements go after the USE line of each pin. Every obstruction is widened to the block's
# outline, because the block keeps every layer that it uses over its whole area.
with open(args.lef) as lef_file:
    lef = lef_file.read()
die = block.getDieArea()
outline = f"RECT  {die.xMin() / dbu:g} {die.yMin() / dbu:g} {die.xMax() / dbu:g} {die.yMax() / dbu:g} ;"


def add_antenna(match):
    name = match.group(1)
    if name not in pins:
        return match.group(0)
    return f"{match.group(0)}\n{pins.pop(name)}"


lef = re.sub(r"  PIN (\S+)\n(?:    [^\n]*\n)*?    USE SIGNAL ;", add_antenna, lef)
if pins:
    sys.exit(f"{len(pins)} pins not found in {args.lef}: {sorted(pins)[:5]}")
obstruction = re.search(r"\n  OBS\n.*?\n  END\n", lef, re.S)
if not obstruction:
    sys.exit(f"{args.lef} has no obstruction")
widened = re.sub(r"RECT [^;]*;", outline, obstruction.group(0))
widened = re.sub(rf"(\s*{re.escape(outline)})+", lambda match: "\n     " + outline, widened)
lef = lef.replace(obstruction.group(0), widened)

with open(args.output, "w") as output:
    output.write(lef)
with open(args.report, "w") as report_file:
    report_file.write("\n".join(report) + "\n")
print(f"wrote {args.output}: antenna data on {len(report) - 1} pins")
