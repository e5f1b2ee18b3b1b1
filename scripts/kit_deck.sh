#!/usr/bin/env bash
# Runs one of the kit's KLayout decks on a GDS, outside sign-off, and lists its markers.
#
#   antenna-strict: a stricter reading of the kit's antenna deck. The kit's deck gives a gate's
#     net the credit of any diffusion on it (a diode or a driver's output), whatever layer joins
#     that diffusion. A copy of the deck is written at run time, into the output folder, in
#     which no diffusion is counted unless it is a diode of more than 0.16 um2 on the net, so
#     that every gate counts the cumulative metal of its net against the ratio limit of 200
#     (rule Ant.b).
#   density: the kit's density deck as it stands (global and windowed minima and maxima per
#     layer), which sign-off's configuration leaves out.
#
# The kit's files are read, never changed.
#
# Usage: scripts/kit_deck.sh antenna-strict|density GDS TOPCELL OUTDIR [THREADS]
# Exit 0: no marker. Exit 1: markers, listed. Exit 2: the check could not run.
set -u
kind=${1:?antenna-strict or density}; gds=${2:?GDS}; top=${3:?TOPCELL}; out=${4:?OUTDIR}; threads=${5:-2}
tag="$kind"
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
case $kind in
    antenna-strict) deck=$deck_dir/antenna.drc ;;
    density) deck=$deck_dir/density.drc ;;
    *) echo "kit-deck: FAIL, unknown deck '$kind'"; exit 2 ;;
esac
[ -f "$deck" ] || { echo "$tag: FAIL, no deck at $deck"; exit 2; }
[ -f "$gds" ] || { echo "$tag: FAIL, no GDS at $gds"; exit 2; }
command -v klayout >/dev/null || { echo "$tag: FAIL, klayout not found"; exit 2; }
mkdir -p "$out"
out=$(cd "$out" && pwd)
gds=$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")
rm -f "$out/run.drc" "$out/report.lyrdb" "$out/klayout.log"

if [ "$kind" = antenna-strict ]; then
    # Each edit must match the deck exactly once, or the check cannot be trusted.
    for pat in 'area(d) > 0.16 ? 1 : 0' '{ var =>' 'area(#{var})' 'script_dir = '; do
        n=$(grep -cF "$pat" "$deck")
        [ "$n" = 1 ] || { echo "$tag: FAIL, '$pat' found $n times in the kit's deck (expected once)"; exit 2; }
    done
    sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
        -e 's/{ var =>/{ "d" => diode, var =>/' \
        -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
        -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck" > "$out/run.drc"
    cmp -s "$deck" "$out/run.drc" && { echo "$tag: FAIL, the deck was not changed"; exit 2; }
    run=$out/run.drc
else
    run=$deck
fi

klayout -b -r "$run" -rd threads="$threads" -rd input="$gds" \
    -rd topcell="$top" -rd report="$out/report.lyrdb" > "$out/klayout.log" 2>&1
rc=$?
[ $rc = 0 ] || { tail -n 20 "$out/klayout.log"; echo "$tag: FAIL, klayout exit $rc"; exit 2; }
[ -s "$out/report.lyrdb" ] || { echo "$tag: FAIL, no report written"; exit 2; }
if [ "$kind" = density ]; then
    grep -q "Density % =" "$out/klayout.log" || { echo "$tag: FAIL, no density table in the log"; exit 2; }
    sed -n 's/.*: \([A-Za-z0-9]* *Density % =.*\)/  \1/p' "$out/klayout.log"
fi

"$PYTHON_EXE" - "$out/report.lyrdb" "$tag" <<'EOF'
import sys
import klayout.db
import klayout.rdb as rdb
db = rdb.ReportDatabase('')
db.load(sys.argv[1])
tag = sys.argv[2]
if db.num_items() < 0:
    print(f'{tag}: FAIL, unreadable report'); sys.exit(2)
cats = {c.rdb_id(): c.name() for c in db.each_category()}
if not cats:
    print(f'{tag}: FAIL, the report has no rule'); sys.exit(2)
spots = {}
for it in db.each_item():
    name = cats[it.category_id()]
    vals = list(it.each_value())
    box = next((v.polygon().bbox() if v.is_polygon() else v.box() for v in vals if v.is_polygon() or v.is_box()), None)
    nums = [v.float() for v in vals if v.is_float()]
    key = (round(box.center().x, 2), round(box.center().y, 2)) if box else ('?', '?')
    worst = max(nums) if nums else float('nan')
    spots.setdefault(key, []).append((name, worst))
for (x, y), hits in sorted(spots.items(), key=lambda kv: str(kv[0])):
    rules = ' '.join(sorted(n for n, _ in hits))
    worst = max(w for _, w in hits)
    figure = f'ratio {worst:.1f}; ' if worst == worst else ''
    print(f'  at ({x}, {y}) um: {figure}{rules}')
n = db.num_items()
print(f'{tag}: {n} markers at {len(spots)} places')
sys.exit(1 if n else 0)
EOF
rc=$?
if [ $rc = 0 ]; then echo "$tag: PASS"; elif [ $rc = 1 ]; then echo "$tag: FAIL"; fi
exit $rc
