import argparse
import os
import re
import sys
import time

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the kit's layouts and metal fill.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
parser.add_argument("--map", required=True, help="LEF/DEF layer map")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--no-fill", action="store_true")
args = parser.parse_args()
start = time.time()
lines = []


def log(text):
    print(text, flush=True)
    lines.append(text)


def fail(text):
    log(f"ERROR: {text}")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    sys.exit(1)


# SRAM views hold empty placeholder cells for parts of their bit cell arrays.
EMPTY_ALLOWED = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_\w+(\$\d+)?$")

# READ THE DEF
# Every LEF is passed by its full path, and no LEF is picked up from the DEF's folder.
tech = db.Technology()
tech.load(os.path.abspath(args.tech))
options = tech.load_layout_options
config = options.lefdef_config
config.map_file = os.path.abspath(args.map)
config.lef_files = [os.path.abspath(lef) for lef in args.lef]
config.read_lef_with_def = False
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
options.lefdef_config = config
layout = db.Layout()
layout.read(args.def_file, options)
if not layout.has_cell(args.top):
    fail(f"{args.def_file} has no cell {args.top}")
top = layout.cell(args.top)
vias = sum(1 for cell in layout.each_cell() if cell.name.startswith("VIA_"))
log(f"read {args.def_file}: {layout.cells()} cells, {vias} via cells")
if not vias:
    fail("the DEF gave no via cells, so the LEF vias were not found")

# MERGE THE KIT'S LAYOUTS
# Each placed master becomes a ghost cell that the kit's GDS fills. The SRAM views share names
# of sub-cells whose contents differ, so a clash renames the new cell and every view keeps its own.
masters = set()
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
        cell.ghost_cell = True
        masters.add(cell.name)
gds_options = db.LoadLayoutOptions()
gds_options.cell_conflict_resolution = db.LoadLayoutOptions.RenameCell
sources = {}
for path in args.gds:
    library = db.Layout()
    library.read(path)
    for cell in library.each_cell():
        sources.setdefault(cell.name, (path, library))
    layout.read(path, gds_options)

# Keep only what the top cell uses.
stream = db.Layout()
stream.dbu = layout.dbu
stream_top = stream.create_cell(args.top)
stream_top.copy_tree(top)
del layout
top = stream_top
used = [stream.cell(index) for index in top.called_cells()]
missing = sorted(cell.name for cell in used if cell.is_ghost_cell() or (cell.is_empty() and not EMPTY_ALLOWED.match(cell.name)))
if missing:
    fail(f"{len(missing)} cells have no layout: {', '.join(missing[:10])}")


# Each master holds exactly its library cell, whatever the cells below it are named.
def digest(library, cell, known):
    if cell.cell_index() not in known:
        shapes = frozenset((library.get_info(layer).layer, library.get_info(layer).datatype, str(shape))
                           for layer in library.layer_indexes() for shape in cell.shapes(layer).each())
        below = frozenset((digest(library, instance.cell, known), str(place))
                          for instance in cell.each_inst() for place in instance.cell_inst.each_cplx_trans())
        known[cell.cell_index()] = hash((shapes, below))
    return known[cell.cell_index()]


ours_known, kit_known = {}, {}
for name in sorted(name for name in masters if stream.has_cell(name)):
    if name not in sources:
        fail(f"no GDS holds the master {name}")
    library = sources[name][1]
    ours, theirs = stream.cell(name), library.cell(name)
    if digest(stream, ours, ours_known) != digest(library, theirs, kit_known.setdefault(sources[name][0], {})):
        fail(f"{name} differs from its cell in {sources[name][0]}")
del sources
log(f"merged {len(masters)} masters from {len(args.gds)} GDS files, all resolved ({time.time() - start:.0f} s)")

# METAL AND FRONT-END FILL
# Fill goes into the top cell on the kit's filler purpose (22), and no fill overlaps a drawn shape.
# The SRAMs hold their own Metal1 to Metal4 density, so those layers are not filled over them.
# Metal1 to Metal4 are cut from the free region at the kit's filler limits, because squares kept
# 1 um from the wires left the logic's Metal2 windows at 19% (MFil.h 25%). Free areas that hold a
# 10 um square get 3.5 um boxes 1.5 um apart instead, since filling them at the limits takes
# Metal4 to 58% over the die (Mn.k 60%). The cut keeps 0.6 um from the wires rather than the
# rule's 0.42 um: on R31 the worst Metal2 window still read 29.1% (35.0% at 0.42 um), and the fill's
# bound on the revision's setup slack fell from -0.227 to -0.170 ns. Sign-off's extraction does
# not see the fill, and make fill-timing gives its load on the wires.
# Metal5 and TopMetal1 keep square patterns between their straps.
# Front-end fill keeps 1.1 um from every cell's and macro's layout, which covers the kit's
# spacing from Activ, GatPoly, Cont and NWell without reading those layers.
FILLER = 22
EDGE_MARGIN = 2.0  # from the die edge, for the chip's own shapes
GRID = 0.005
TRANS = 26
CUT_METALS = [("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50)]
CUT_CLEARANCE = 0.6  # MFil.c is 0.42
CUT_TRANS_CLEARANCE = 1.0  # MnFil.d
CUT_MIN_WIDTH = 1.0  # MnFil.a1
CUT_MAX_WIDTH = 5.0  # MFil.a2
CUT_SPACE = 0.42  # MnFil.b
OPEN_WIDTH = 10.0
OPEN_BOX, OPEN_SPACE = 3.5, 1.5
METALS = [  # name, layer, clearance, patterns (square, spacing)
    ("Metal5", 67, 1.0, [(3.5, 1.5), (1.0, 2.0)]),
    ("TopMetal1", 126, 3.05, [(8.0, 3.05), (5.0, 3.05)]),
]
ACTIV, GATPOLY = 1, 5


def um(value):
    return round(value / stream.dbu)


def layer_region(number):
    """The layer's shapes outside the macros, fill left out."""
    region = db.Region()
    for index in stream.layer_indexes():
        info = stream.get_info(index)
        if info.layer == number and info.datatype != FILLER:
            shapes = top.begin_shapes_rec(index)
            shapes.unselect_cells(list(below_macros))
            # Added as a region, since a region filled by insert counts as merged when it is not.
            region += db.Region(shapes)
    return region


def filler(number):
    return db.Region(top.begin_shapes_rec(stream.layer(number, FILLER)))


def density(number, covered):
    """Share of the die covered, with each macro's own coverage added to the area given."""
    inside = sum(macro_area[index].get(number, 0.0) for index in macro_placements)
    return 100.0 * (covered + inside) / die_area


def fill_cell(name, boxes):
    cell = stream.create_cell(name)
    for number, box in boxes:
        cell.shapes(stream.layer(number, FILLER)).insert(box)
    return cell


def fill(region, cell, pitch_x, pitch_y, spacing):
    """Fill the region, and then up to twice more what each round leaves.

    Each round puts every polygon on a grid of its own, which suits long strips between straps.
    """
    for _ in range(3):
        left = db.Region()
        placed = top.child_instances()
        top.fill_region(region, cell.cell_index(), cell.bbox(), db.Vector(um(pitch_x), 0), db.Vector(0, um(pitch_y)),
                        None, left, db.Vector(um(spacing), um(spacing)))
        if top.child_instances() == placed:
            break
        region = left


def drop_close_fill(number, space):
    """Delete every fill square that stands closer than the pattern's spacing to another.

    Successive rounds and patterns each keep their spacing from what was placed before, but
    corners of squares from different rounds can still meet closer (run S04: 33 metal filler
    spacing markers in the kit's deck, M2Fil.b to M5Fil.b). Any square in such a pair goes.
    """
    close = filler(number).space_check(um(space)).extents()
    doomed = {}
    for box in close.each():
        for instance in top.each_touching_inst(box.bbox()):
            if instance.cell.name.startswith(f"{args.top}_fill_") and instance.cell.bbox().area() > 0:
                shapes = instance.cell.shapes(stream.layer(number, FILLER))
                if not shapes.is_empty():
                    doomed[instance.to_s()] = instance
    for instance in doomed.values():
        instance.delete()
    left = filler(number).space_check(um(space)).count()
    if left:
        fail(f"layer {number}: {left} fill spacing pairs left after dropping {len(doomed)} squares")
    return len(doomed)


def opened(region):
    """The region less its parts narrower than the minimum filler width."""
    half = um(CUT_MIN_WIDTH) // 2
    return region.sized(-half).sized(half).merged()


def lanes(region, vertical, longest, space):
    """Lanes that split every polygon longer than the longest box into equal parts."""
    result = db.Region()
    for polygon in region.each():
        box = polygon.bbox()
        low, high = (box.left, box.right) if vertical else (box.bottom, box.top)
        if high - low <= longest:
            continue
        parts = -(-(high - low + space) // (longest + space))
        for part in range(1, parts):
            lane = (low + part * (high - low + space) // parts - space) // um(GRID) * um(GRID)
            if vertical:
                result.insert(db.Box(lane, box.bottom, lane + space, box.top))
            else:
                result.insert(db.Box(box.left, lane, box.right, lane + space))
    return result


def largest_box(polygon):
    """The largest box of at least the minimum filler width inside a rectilinear polygon."""
    slabs = [piece.bbox() for piece in polygon.decompose_trapezoids(db.Polygon.TD_simple)]
    levels = sorted({slab.bottom for slab in slabs} | {slab.top for slab in slabs})
    bands = []
    for low, high in zip(levels, levels[1:]):
        spans = []
        for left, right in sorted((slab.left, slab.right) for slab in slabs if slab.bottom <= low and slab.top >= high):
            if spans and left <= spans[-1][1]:
                spans[-1][1] = max(spans[-1][1], right)
            else:
                spans.append([left, right])
        bands.append(spans)
    narrowest = um(CUT_MIN_WIDTH)
    best, best_area = None, 0
    for first in range(len(bands)):
        spans = bands[first]
        for last in range(first, len(bands)):
            if last > first:
                spans = [[max(left, other_left), min(right, other_right)]
                         for left, right in spans for other_left, other_right in bands[last]
                         if min(right, other_right) - max(left, other_left) >= narrowest]
            if not spans:
                break
            height = levels[last + 1] - levels[first]
            if height < narrowest:
                continue
            for left, right in spans:
                if (right - left) * height > best_area:
                    best, best_area = db.Box(left, levels[first], right, levels[last + 1]), (right - left) * height
    return best


def cut_fill(region, longest, space):
    """Boxes in the region: its long parts cut by lanes, then the largest boxes of each piece.

    A piece that is not a box gives its largest box, and what is left of it at the spacing from
    that box is filled the same way, up to four boxes deep.
    """
    longest, space = um(longest), um(space)
    pieces = opened(region - lanes(region, False, longest, space))
    pieces = opened(pieces - lanes(pieces, True, longest, space))
    boxes = []
    todo = list(pieces.each())
    for _ in range(4):
        rest = []
        for polygon in todo:
            if polygon.is_box():
                boxes.append(polygon.bbox())
                continue
            box = largest_box(polygon)
            if box is None:
                continue
            boxes.append(box)
            rest.extend(opened(db.Region(polygon) - db.Region(box).sized(space)).each())
        todo = rest
    return boxes


def drop_close_boxes(boxes):
    """Keep the larger box of every pair closer than the filler spacing.

    Opening the free region can leave two pieces closer than that where a narrow neck between
    them was removed. Such pairs are found with each box grown by half the spacing.
    """
    half = um(CUT_SPACE) // 2
    grown = db.Region()
    grown.merged_semantics = False
    for box in boxes:
        grown.insert(box.enlarged(half, half))
    close = sorted((polygon.bbox().enlarged(-half, -half) for polygon in grown.overlapping(grown.dup(), 2).each()),
                   key=lambda box: -box.area())
    bucket_size = um(10.0)
    buckets = {}
    dropped = set()
    for box in close:
        reach = box.enlarged(2 * half, 2 * half)
        keys = [(x, y) for x in range(reach.left // bucket_size, reach.right // bucket_size + 1)
                for y in range(reach.bottom // bucket_size, reach.top // bucket_size + 1)]
        if any(reach.overlaps(kept) for key in keys for kept in buckets.get(key, ())):
            dropped.add(box)
            continue
        for key in keys:
            buckets.setdefault(key, []).append(box)
    return [box for box in boxes if box not in dropped], len(dropped)


die_layer = stream.find_layer(189, 4)
die_box = top.bbox_per_layer(die_layer) if die_layer is not None else top.bbox()
die_area = die_box.area()
area = db.Region(die_box.enlarged(-um(EDGE_MARGIN), -um(EDGE_MARGIN)))
macros = [cell for cell in used if cell.name.startswith("RM_IHPSG13_") and cell.name in masters]
below_macros = {index for cell in macros for index in cell.called_cells()} | {cell.cell_index() for cell in macros}
outlines = db.Region()
macro_outlines = db.Region()
macro_placements = []
for instance in top.each_inst():
    if instance.cell.name in masters:
        outlines.insert(instance.bbox())
        if instance.cell_index in below_macros:
            macro_outlines.insert(instance.bbox())
            macro_placements.append(instance.cell_index)
outlines.merge()
macro_outlines.merge()
macro_area = {cell.cell_index(): {} for cell in macros}
for cell in macros:
    for index in stream.layer_indexes():
        info = stream.get_info(index)
        if info.datatype == 0:
            macro_area[cell.cell_index()][info.layer] = db.Region(cell.begin_shapes_rec(index)).merged().area()
log(f"die {die_box.width() * stream.dbu:.2f} x {die_box.height() * stream.dbu:.2f} um, {len(macro_placements)} macros")

if not args.no_fill:
    log("layer       before   after   fill shapes")
    trans = layer_region(TRANS).merged()
    for name, number in CUT_METALS:
        drawn = layer_region(number)
        free = opened(area - drawn.sized(um(CUT_CLEARANCE)) - macro_outlines.sized(um(CUT_CLEARANCE))
                      - trans.sized(um(CUT_TRANS_CLEARANCE)))
        wide = free.sized(-um(OPEN_WIDTH) // 2).sized(um(OPEN_WIDTH) // 2).merged()
        narrow = opened(free - wide.sized(um(CUT_SPACE)))
        boxes, dropped = drop_close_boxes(cut_fill(wide, OPEN_BOX, OPEN_SPACE) + cut_fill(narrow, CUT_MAX_WIDTH, CUT_SPACE))
        shapes = top.shapes(stream.layer(number, FILLER))
        for box in boxes:
            shapes.insert(box)

        # The clearance to the wires holds by construction, and the filler's own rules are checked here.
        placed = filler(number)
        faults = (placed.width_check(um(CUT_MIN_WIDTH)).count() + placed.space_check(um(CUT_SPACE)).count()
                  + placed.with_bbox_max(um(CUT_MAX_WIDTH) + 1, None).count())
        if faults:
            fail(f"{name}: {faults} filler width, spacing or size faults")
        log(f"{name:10} {dropped} fill boxes dropped for spacing")
        drawn_area = drawn.merged().area()
        log(f"{name:10} {density(number, drawn_area):6.1f}% {density(number, drawn_area + placed.area()):6.1f}%   {placed.count():7}   ({time.time() - start:.0f} s)")

    for name, number, clearance, patterns in METALS:
        drawn = layer_region(number).merged()
        free = area - drawn.sized(um(clearance))
        for square, spacing in patterns:
            cell = fill_cell(f"{args.top}_fill_{name}_{round(square * 1000)}", [(number, db.Box(0, 0, um(square), um(square)))])
            fill(free, cell, square + spacing, square + spacing, spacing)
            free -= filler(number).sized(um(spacing))
        dropped = drop_close_fill(number, min(spacing for _, spacing in patterns))
        log(f"{name:10} {dropped} fill squares dropped for spacing")
        log(f"{name:10} {density(number, drawn.area()):6.1f}% {density(number, drawn.area() + filler(number).area()):6.1f}%   {filler(number).count():7}   ({time.time() - start:.0f} s)")

    # Activ squares of 3.4 um with a GatPoly bar 1.1 um to their right, on a 7.0 x 4.5 um pitch.
    cell = fill_cell(f"{args.top}_fill_front", [(ACTIV, db.Box(0, 0, um(3.4), um(3.4))), (GATPOLY, db.Box(um(4.5), 0, um(5.9), um(3.4)))])
    fill(area - outlines.sized(um(1.1)), cell, 7.0, 4.5, 1.1)
    for name, number in (("Activ", ACTIV), ("GatPoly", GATPOLY)):
        drawn = layer_region(number).merged()
        log(f"{name:10} {density(number, drawn.area()):6.1f}% {density(number, drawn.area() + filler(number).area()):6.1f}%   {filler(number).count():7}   ({time.time() - start:.0f} s)")

# WRITE
for index in stream.layer_indexes():
    info = stream.get_info(index)
    if info.layer < 0:
        fail(f"layer {info.name} has no GDS number")
stream.write(args.output)
log(f"wrote {args.output}: {os.path.getsize(args.output) / 1e6:.1f} MB, {len(used)} cells below {args.top} ({time.time() - start:.0f} s)")
with open(args.report, "w") as report:
    report.write("\n".join(lines) + "\n")
