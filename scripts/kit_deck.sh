#!/usr/bin/env bash
# Runs the kit's density deck on a GDS, outside sign-off, and judges the block's part of it.
#
# Every windowed rule (AFil.g2, AFil.g3, MnFil.h, MnFil.k) and every maximum must pass. The
# global minima over the die (AFil.g, GFil.g, Mn.j, TM1.c) and the TopMetal2 rules belong to the
# chip, whose own metal and fill are counted with the block's, so they are listed with the
# block's coverage and do not fail the check. The deck reports no window for a layer without
# shapes, nor for a die smaller than one window, so the die's own coverage of Activ and Metal1
# to Metal5 is held to the window limits too. The kit's files are read, never changed.
#
# Usage: scripts/kit_deck.sh density GDS TOPCELL OUTDIR [THREADS]
# Exit 0: no marker of the block. Exit 1: markers of the block, listed. Exit 2: the check could not run.
set -u
kind=${1:?density}; gds=${2:?GDS}; top=${3:?TOPCELL}; out=${4:?OUTDIR}; threads=${5:-2}
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
deck=$deck_dir/density.drc
[ "$kind" = density ] || { echo "kit-deck: FAIL, unknown deck '$kind'"; exit 2; }
[ -f "$deck" ] || { echo "density: FAIL, no deck at $deck"; exit 2; }
[ -f "$gds" ] || { echo "density: FAIL, no GDS at $gds"; exit 2; }
command -v klayout >/dev/null || { echo "density: FAIL, klayout not found"; exit 2; }
mkdir -p "$out"
out=$(cd "$out" && pwd)
gds=$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")
rm -f "$out/report.lyrdb" "$out/klayout.log"

klayout -b -r "$deck" -rd threads="$threads" -rd input="$gds" \
    -rd topcell="$top" -rd report="$out/report.lyrdb" > "$out/klayout.log" 2>&1
rc=$?
[ $rc = 0 ] || { tail -n 20 "$out/klayout.log"; echo "density: FAIL, klayout exit $rc"; exit 2; }
[ -s "$out/report.lyrdb" ] || { echo "density: FAIL, no report written"; exit 2; }
grep -q "Density % =" "$out/klayout.log" || { echo "density: FAIL, no density table in the log"; exit 2; }
sed -n 's/.*: \([A-Za-z0-9]* *Density % =.*\)/  \1/p' "$out/klayout.log"

"$PYTHON_EXE" - "$out/report.lyrdb" "$out/klayout.log" "$deck_dir/sg13g2_tech_default.json" <<'EOF'
import json
import re
import sys

import klayout.db
import klayout.rdb as rdb

CHIP = re.compile(r"(AFil\.g|GFil\.g|M[1-5]\.j|TM1\.c|TM2\..*)$")

report = rdb.ReportDatabase("")
report.load(sys.argv[1])
if report.num_items() < 0:
    print("density: FAIL, unreadable report")
    sys.exit(2)
rules = {category.rdb_id(): category for category in report.each_category()}

chip, block = [], []
for item in report.each_item():
    category = rules[item.category_id()]
    details = dict(line.split(":", 1) for value in item.each_value() if value.is_string()
                   for line in value.string().splitlines() if ":" in line)
    details = {key.strip(): text.strip() for key, text in details.items()}
    box = next((value.box() if value.is_box() else value.polygon().bbox()
                for value in item.each_value() if value.is_box() or value.is_polygon()), None)
    if "ratio_percent" in details:
        where = f"in window {details['window_bbox_um']}" if "window_bbox_um" in details else "over the die"
        text = f"{float(details['ratio_percent']):.2f}% {where}, limit {details.get('limit_percent', '?')}"
    else:
        text = f"at ({box.center().x:.2f}, {box.center().y:.2f}) um" if box else "no location"
    (chip if CHIP.match(category.name()) else block).append((category.name(), text, category.description))

values = json.load(open(sys.argv[3]))["drc_rules"]
limits = {"Activ": ("AFil.g2", values["AFil_g2"], "AFil.g3", values["AFil_g3"])}
for number in range(1, 6):
    limits[f"Metal{number}"] = (f"M{number}Fil.h", values["MFil_h"], f"M{number}Fil.k", values["MFil_k"])
coverage = {}
for line in open(sys.argv[2], errors="replace"):
    found = re.search(r": (\w+) +Density % = +([0-9.]+)%", line)
    if found:
        coverage[found.group(1)] = float(found.group(2)) / 100
for layer, (low_rule, low, high_rule, high) in limits.items():
    if layer not in coverage:
        print(f"density: FAIL, no {layer} coverage in the deck's table")
        sys.exit(2)
    for rule, broken, limit, mode in ((low_rule, coverage[layer] < low, low, "min"), (high_rule, coverage[layer] > high, high, "max")):
        if broken:
            block.append((rule, f"{100 * coverage[layer]:.2f}% over the die, limit {100 * limit:.3f} ({mode})", ""))

for name, text, description in sorted(chip):
    print(f"  chip's {name}: {text} ({description})")
for name, text, description in sorted(block):
    print(f"  {name}: {text}")
print(f"density: {len(block)} markers of the block, {len(chip)} of the chip's rules")
sys.exit(1 if block else 0)
EOF
rc=$?
if [ $rc = 0 ]; then echo "density: PASS"; elif [ $rc = 1 ]; then echo "density: FAIL"; fi
exit $rc
