#!/usr/bin/env bash
# Fill trial: streams a final DEF to GDS as flow/lib/gds.py does, but with another clearance
# between the metal fill and the wires of Metal2 to Metal4, so that the kit's density deck can
# be judged on the result before the flow's fill is changed. The flow's script is read and
# patched into the output folder at run time; it is never changed. Not part of any stage or of
# make signoff.
#
# Usage: scripts/fill_trial.sh BUILD_FOLDER CLEARANCE_UM OUTDIR [SQUARE_UM:SPACING_UM | WxL:SPACING_UM]
# The optional last argument adds a pattern of smaller squares, or of strips along the routing
# direction, on Metal2 to Metal4 after the flow's own two. Writes OUTDIR/trial.gds and OUTDIR/gds.txt (the fill report).
set -euo pipefail
build=${1:?BUILD_FOLDER}; clearance=${2:?CLEARANCE_UM}; out=${3:?OUTDIR}; extra=${4:-}
mkdir -p "$out"
src=flow/lib/gds.py
for layer in Metal2 Metal3 Metal4; do
    n=$(grep -c "(\"$layer\", [0-9]*, 1.0, " "$src" || true)
    [ "$n" = 1 ] || { echo "fill-trial: FAIL, $layer's fill line not found once in $src"; exit 2; }
done
sed -E "s/^(    \(\"Metal[234]\", [0-9]+, )1\.0, /\1$clearance, /" "$src" > "$out/gds_trial.py"
[ "$(grep -c "\"Metal[234]\", [0-9]*, $clearance, " "$out/gds_trial.py")" = 3 ] \
    || { echo "fill-trial: FAIL, the clearance was not set on three layers"; exit 2; }
if [ -n "$extra" ]; then
    # SQUARE:SPACING adds squares; WxL:SPACING adds strips W wide and L long along each layer's
    # routing direction (Metal2 and Metal4 vertical, Metal3 horizontal).
    "$PYTHON_EXE" - "$out/gds_trial.py" "$extra" <<'PY' || { echo "fill-trial: FAIL, the extra pattern was not added"; exit 2; }
import re, sys
path, extra = sys.argv[1], sys.argv[2]
text = open(path).read()
shape, spacing = extra.split(":")
loop_old = """        for square, spacing in patterns:
            cell = fill_cell(f"{args.top}_fill_{name}_{round(square * 1000)}", [(number, db.Box(0, 0, um(square), um(square)))])
            fill(free, cell, square + spacing, square + spacing, spacing)
"""
loop_new = """        for square, spacing in patterns:
            w, h = square if isinstance(square, tuple) else (square, square)
            cell = fill_cell(f"{args.top}_fill_{name}_{round(w * 1000)}x{round(h * 1000)}", [(number, db.Box(0, 0, um(w), um(h)))])
            fill(free, cell, w + spacing, h + spacing, spacing)
"""
drop_old = "dropped = drop_close_fill(number, min(spacing for _, spacing in patterns))"
assert text.count(loop_old) == 1 and text.count(drop_old) == 1
text = text.replace(loop_old, loop_new)
count = 0
for layer, vertical in (("Metal2", True), ("Metal3", False), ("Metal4", True)):
    if "x" in shape:
        w, l = shape.split("x")
        pattern = f"(({w}, {l}), {spacing})" if vertical else f"(({l}, {w}), {spacing})"
    else:
        pattern = f"({shape}, {spacing})"
    text, n = re.subn(rf'^(    \("{layer}", \d+, [0-9.]+, \[.*)\], False\),$', rf"\1, {pattern}], False),", text, flags=re.M)
    count += n
assert count == 3
open(path, "w").write(text)
PY
fi
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
masters="RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist"
lefs=() gdss=()
for m in $masters; do lefs+=("$sram/lef/$m.lef"); gdss+=("$sram/gds/$m.gds"); done
"$PYTHON_EXE" "$out/gds_trial.py" --def "$build/6_final.def" --top avm_bank \
    --tech "$platform/sg13g2.lyt" --map "$platform/sg13g2.map" \
    --lef "$platform/lef/sg13g2_tech.lef" "$platform/lef/sg13g2_stdcell.lef" "${lefs[@]}" \
    --gds "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds" "${gdss[@]}" \
    --report "$out/gds.txt" --output "$out/trial.gds"
