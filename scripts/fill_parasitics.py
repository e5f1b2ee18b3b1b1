import argparse
import os
import subprocess
import sys
import time

import klayout.db as db

parser = argparse.ArgumentParser(
    description="Time a final database with and without its GDS metal fill, the fill extracted as grounded metal.")
parser.add_argument("--build", required=True, help="build folder with 6_final.odb")
parser.add_argument("--gds", required=True, help="the build's filled GDS")
parser.add_argument("--work", help="output folder (default BUILD/fill_timing)")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--paths", type=int, default=5, help="worst paths listed per check")
args = parser.parse_args()
work = os.path.abspath(args.work or os.path.join(args.build, "fill_timing"))
database = os.path.join(args.build, "6_final.odb")
for path in (database, args.gds):
    if not os.path.isfile(path):
        sys.exit(f"fill-timing: FAIL, no {path}")
os.makedirs(work, exist_ok=True)
start = time.time()

FILLER = 22
FILL_LAYERS = [(8, "Metal1"), (10, "Metal2"), (30, "Metal3"), (50, "Metal4"), (67, "Metal5"), (126, "TopMetal1")]

# FILL SHAPES
layout = db.Layout()
layout.read(args.gds)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"fill-timing: FAIL, {args.gds} has {len(tops)} top cells")
counts = {}
with open(os.path.join(work, "fill_boxes.txt"), "w") as out:
    for number, name in FILL_LAYERS:
        index = layout.find_layer(number, FILLER)
        if index is None:
            continue
        shapes = tops[0].begin_shapes_rec(index)
        while not shapes.at_end():
            shape = shapes.shape()
            if not shape.is_box() and not (shape.is_polygon() and shape.polygon.is_box()):
                sys.exit(f"fill-timing: FAIL, a {name} filler shape is not a box: {shape}")
            box = shape.bbox().transformed(shapes.trans())
            out.write(f"{name} {box.left * layout.dbu:.3f} {box.bottom * layout.dbu:.3f} "
                      f"{box.right * layout.dbu:.3f} {box.top * layout.dbu:.3f}\n")
            counts[name] = counts.get(name, 0) + 1
            shapes.next()
print("fill boxes: " + ", ".join(f"{name} {count}" for name, count in counts.items()))
if not counts:
    sys.exit(f"fill-timing: FAIL, {args.gds} has no metal fill")

# SESSIONS
# Extraction alters the wires in the database, so each extraction runs in a session of its own
# and the timing reads its SPEFs in another, as the flow does. The fill joins the ground net as
# special wires: OpenRCX leaves dbFill shapes out of extraction, while the ground net's wires are
# extracted as neighbors of every signal wire. Grounded fill is an upper bound on the load, since
# floating fill couples a wire to the ground only in series with its other neighbors.
# A strip is given the layer's own direction (see below), so a wire that runs against it, as
# a jog does, still misses the long side of a box.
EXTRACT = r"""
source flow/lib/load.tcl
set ::clock_tree_built 1
read_db $::env(FILL_DB)
set block [ord::get_db_block]
if {$::env(FILL_BOXES) ne ""} {
    set grounds {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "GROUND"} {
            lappend grounds $net
        }
    }
    if {[llength $grounds] != 1} {
        error "expected one ground net, found [llength $grounds]"
    }
    set swire [odb::dbSWire_create [lindex $grounds 0] ROUTED]
    set tech [[ord::get_db] getTech]
    set units [$block getDbUnitsPerMicron]
    set fd [open $::env(FILL_BOXES)]
    set count 0
    set pieces 0
    while {[gets $fd line] >= 0} {
        lassign $line name x1 y1 x2 y2
        set layer [$tech findLayer $name]
        lassign [lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $units)} }] x1 y1 x2 y2
        # OpenRCX couples a wire only to shapes that run its own way, and misses a square beside a
        # vertical wire. A box is therefore cut into abutting strips, each longer along the layer's
        # direction than across it, so that its side towards a wire is seen.
        if {[$layer getDirection] eq "VERTICAL"} {
            set parts [expr {($x2 - $x1) / max($y2 - $y1 - 10, 1) + 1}]
            for {set part 0} {$part < $parts} {incr part} {
                odb::dbSBox_create $swire $layer [expr {$x1 + $part * ($x2 - $x1) / $parts}] $y1 \
                    [expr {$x1 + ($part + 1) * ($x2 - $x1) / $parts}] $y2 FILLWIRE
            }
        } else {
            set parts [expr {($y2 - $y1) / max($x2 - $x1 - 10, 1) + 1}]
            for {set part 0} {$part < $parts} {incr part} {
                odb::dbSBox_create $swire $layer $x1 [expr {$y1 + $part * ($y2 - $y1) / $parts}] \
                    $x2 [expr {$y1 + ($part + 1) * ($y2 - $y1) / $parts}] FILLWIRE
            }
        }
        incr count
        incr pieces $parts
    }
    close $fd
    puts "fill: $count boxes in $pieces strips on [[lindex $grounds 0] getName]"
}
set fd [open $::env(FILL_STEM).clock_nets w]
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        puts $fd [$net getName]
    }
}
close $fd
write_corner_spefs $::env(FILL_STEM)
"""

# Per corner the worst setup and hold slack, then the worst paths of setup at slow and of hold at
# fast with the nets of their data path. FILL_SLACK_MAX lists every endpoint below that slack,
# so that the other run's worst endpoints are found by name.
TIMING = r"""
source flow/lib/load.tcl
set ::clock_tree_built 1
if {[info exists ::env(CLK_PERIOD)]} {
    set clk_period $::env(CLK_PERIOD)
}
load_stage $::env(FILL_DB)
read_corner_spefs $::env(FILL_STEM)
set clock_nets [dict create]
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        dict set clock_nets [$net getName] 1
    }
}
set fd [open $::env(FILL_STEM).timing w]
foreach corner [dict keys $corner_libs] {
    foreach {check delay} {setup max hold min} {
        set ends [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack]
        puts $fd "worst $corner $check [format %.4f [sta::time_sta_ui [[lindex $ends 0] slack]]]"
    }
}
foreach {check delay corner} {setup max slow hold min fast} {
    set ends [find_timing_paths -path_delay $delay -scenes $corner -group_path_count $::env(FILL_PATHS) \
        -endpoint_path_count 1 -sort_by_slack]
    foreach end $ends {
        set nets {}
        foreach pin [[$end path] pins] {
            set net [get_nets -quiet -of_objects $pin]
            if {$net in {"" NULL}} continue
            set name [get_full_name $net]
            if {[dict exists $clock_nets $name]} break
            if {$name ni $nets} {
                lappend nets $name
            }
        }
        puts $fd "path $check $corner [get_full_name [$end pin]] [format %.4f [sta::time_sta_ui [$end slack]]] [join $nets]"
    }
    if {$::env(FILL_SLACK_MAX) ne ""} {
        foreach end [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1000000 \
                -endpoint_path_count 1 -slack_max $::env(FILL_SLACK_MAX)] {
            puts $fd "end $check $corner [get_full_name [$end pin]] [format %.4f [sta::time_sta_ui [$end slack]]]"
        }
    }
}
close $fd
"""


def session(name, script, **settings):
    with open(os.path.join(work, f"{name}.tcl"), "w") as out:
        out.write(script)
    env = dict(os.environ, FILL_DB=database, BUILD=args.build, **settings)
    log = os.path.join(work, f"{name}.log")
    begun = time.time()
    with open(log, "w") as out:
        result = subprocess.run(["openroad", "-threads", str(args.threads), "-no_init", "-exit",
                                 os.path.join(work, f"{name}.tcl")], stdout=out, stderr=subprocess.STDOUT, env=env)
    if result.returncode:
        sys.exit(f"fill-timing: FAIL, session {name} exit {result.returncode}, see {log}")
    print(f"{name}: {time.time() - begun:.0f} s")


def read_timing(stem):
    worst, paths, ends = {}, [], {}
    for line in open(f"{stem}.timing"):
        fields = line.split()
        if fields[0] == "worst":
            worst[(fields[1], fields[2])] = float(fields[3])
        elif fields[0] == "path":
            paths.append((fields[1], fields[2], fields[3], float(fields[4]), fields[5:]))
        elif fields[0] == "end":
            ends[(fields[1], fields[2], fields[3])] = float(fields[4])
    return worst, paths, ends


def worst_paths(paths):
    """The worst few of each check over all path groups."""
    kept = []
    for check in ("setup", "hold"):
        kept += sorted((path for path in paths if path[0] == check), key=lambda path: path[3])[:args.paths]
    return kept


def read_caps(path):
    """Total capacitance of every net in a nominal SPEF, in fF."""
    names, caps = {}, {}
    with open(path) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                break
        for line in spef:
            if line.startswith("*") and " " in line and line[1].isdigit():
                index, name = line.split(maxsplit=1)
                names[index] = name.strip().replace("\\", "")
            elif line.startswith("*D_NET"):
                _, index, cap = line.split()[:3]
                caps[names.get(index, index.replace("\\", ""))] = 1000 * float(cap)
    return caps


stems = {variant: os.path.join(work, variant) for variant in ("without", "with")}
session("extract_without", EXTRACT, FILL_BOXES="", FILL_STEM=stems["without"])
session("extract_with", EXTRACT, FILL_BOXES=os.path.join(work, "fill_boxes.txt"), FILL_STEM=stems["with"])
session("timing_without", TIMING, FILL_STEM=stems["without"], FILL_PATHS=str(args.paths), FILL_SLACK_MAX="")
worst, paths, _ = read_timing(stems["without"])
paths = worst_paths(paths)
reach = max(slack for _, _, _, slack, _ in paths) + 0.5
session("timing_with", TIMING, FILL_STEM=stems["with"], FILL_PATHS=str(args.paths), FILL_SLACK_MAX=f"{reach:.3f}")
worst_with, paths_with, ends_with = read_timing(stems["with"])
paths_with = worst_paths(paths_with)
caps = {variant: read_caps(f"{stem}.spef") for variant, stem in stems.items()}

# REPORT
lines = [f"fill timing of {database} with the metal fill of {args.gds}",
         "fill boxes: " + ", ".join(f"{name} {count}" for name, count in counts.items()),
         "", "corner  check   without     with   change (ns)"]
for (corner, check), slack in worst.items():
    lines.append(f"{corner:7} {check:5} {slack:9.3f} {worst_with[(corner, check)]:8.3f} {worst_with[(corner, check)] - slack:8.3f}")

signal = [name for name in caps["without"] if name in caps["with"]]
clock_nets = {line.strip().replace("\\", "") for line in open(f"{stems['without']}.clock_nets")}
for label, names in (("nets", signal), ("clock nets", [name for name in signal if name in clock_nets])):
    before = sum(caps["without"][name] for name in names)
    after = sum(caps["with"][name] for name in names)
    lines.append(f"{label}: {len(names)}, {before / 1000:.1f} pF without fill, {after / 1000:.1f} pF with (+{100 * (after - before) / before:.1f}%)")
added = sorted(caps["with"][name] - caps["without"][name] for name in signal)
lines.append(f"added per net: median {added[len(added) // 2]:.2f} fF, 99th percentile {added[int(0.99 * len(added))]:.2f} fF, "
             f"largest {added[-1]:.2f} fF")

for check, corner in (("setup", "slow"), ("hold", "fast")):
    lines += ["", f"worst {check} paths at {corner} without fill: slack without and with fill (ns), "
              "nominal capacitance of the data-path nets (fF)"]
    for path_check, path_corner, pin, slack, nets in paths:
        if (path_check, path_corner) != (check, corner):
            continue
        known = [name.replace("\\", "") for name in nets if name.replace("\\", "") in caps["without"]]
        before = sum(caps["without"][name] for name in known)
        after = sum(caps["with"].get(name, 0.0) for name in known)
        slack_with = ends_with.get((check, corner, pin))
        slack_with = f"{slack_with:.3f}" if slack_with is not None else f"above {reach:.3f}"
        lines.append(f"  {pin}: {slack:.3f} -> {slack_with}, {len(known)} nets "
                     f"{before:.1f} -> {after:.1f} (+{after - before:.1f})")
        for name in sorted(known, key=lambda name: caps["without"][name] - caps["with"].get(name, 0.0))[:3]:
            lines.append(f"      {name}: {caps['without'][name]:.1f} -> {caps['with'][name]:.1f}")
    lines.append(f"  worst {check} endpoints at {corner} with fill:")
    for path_check, path_corner, pin, slack, _ in paths_with:
        if (path_check, path_corner) == (check, corner):
            lines.append(f"    {pin}: {slack:.3f}")

lines.append(f"({time.time() - start:.0f} s)")
with open(os.path.join(work, "fill_timing.txt"), "w") as out:
    out.write("\n".join(lines) + "\n")
print("\n".join(lines))
