#!/usr/bin/env bash
# Stricter reading of the kit's antenna deck on a GDS.
#
# The kit's deck gives a gate's net the credit of any diffusion on it (a diode
# or a driver's output), whatever layer joins that diffusion. This script writes
# a copy of the deck at run time, into the output folder, in which no diffusion
# is counted, unless it is a diode of more than 0.16 um2 on the
# net, so that every gate counts the cumulative metal of its net against the
# ratio limit of 200 (rule Ant.b). The kit's files are read, never changed.
#
# Usage: scripts/antenna_strict.sh GDS TOPCELL OUTDIR [THREADS]
# Exit 0: no marker. Exit 1: markers, listed. Exit 2: the check could not run.
set -u
gds=${1:?GDS}; top=${2:?TOPCELL}; out=${3:?OUTDIR}; threads=${4:-2}
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
deck=$deck_dir/antenna.drc
[ -f "$deck" ] || { echo "antenna-strict: FAIL, no deck at $deck"; exit 2; }
[ -f "$gds" ] || { echo "antenna-strict: FAIL, no GDS at $gds"; exit 2; }
command -v klayout >/dev/null || { echo "antenna-strict: FAIL, klayout not found"; exit 2; }
mkdir -p "$out"
out=$(cd "$out" && pwd)
gds=$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")
rm -f "$out/strict.drc" "$out/antenna.lyrdb" "$out/klayout.log"

# Each edit must match the deck exactly once, or the check cannot be trusted.
for pat in 'area(d) > 0.16 ? 1 : 0' '{ var =>' 'area(#{var})' 'script_dir = '; do
    n=$(grep -cF "$pat" "$deck")
    [ "$n" = 1 ] || { echo "antenna-strict: FAIL, '$pat' found $n times in the kit's deck (expected once)"; exit 2; }
done
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck" > "$out/strict.drc"
cmp -s "$deck" "$out/strict.drc" && { echo "antenna-strict: FAIL, the deck was not changed"; exit 2; }

klayout -b -r "$out/strict.drc" -rd threads="$threads" -rd input="$gds" \
    -rd topcell="$top" -rd report="$out/antenna.lyrdb" > "$out/klayout.log" 2>&1
rc=$?
[ $rc = 0 ] || { tail -n 20 "$out/klayout.log"; echo "antenna-strict: FAIL, klayout exit $rc"; exit 2; }
[ -s "$out/antenna.lyrdb" ] || { echo "antenna-strict: FAIL, no report written"; exit 2; }

"$PYTHON_EXE" - "$out/antenna.lyrdb" <<'EOF'
import sys
import klayout.db
import klayout.rdb as rdb
db = rdb.ReportDatabase('')
db.load(sys.argv[1])
if db.num_items() < 0:
    print('antenna-strict: FAIL, unreadable report'); sys.exit(2)
cats = {c.rdb_id(): c.name() for c in db.each_category()}
if not any(n.startswith('Ant.') for n in cats.values()):
    print('antenna-strict: FAIL, the report has no antenna rule'); sys.exit(2)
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
    print(f'  gate at ({x}, {y}) um: ratio {max(w for _, w in hits):.1f}; {rules}')
n = db.num_items()
print(f'antenna-strict: {n} markers at {len(spots)} gates')
sys.exit(1 if n else 0)
EOF
rc=$?
if [ $rc = 0 ]; then echo "antenna-strict: PASS"; elif [ $rc = 1 ]; then echo "antenna-strict: FAIL"; fi
exit $rc
