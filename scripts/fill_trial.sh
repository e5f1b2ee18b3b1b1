#!/usr/bin/env bash
# Fill trial: streams a final DEF to GDS as flow/lib/gds.py does, but with another clearance
# between the metal fill and the wires of Metal2 to Metal4, so that the kit's density deck can
# be judged on the result before the flow's fill is changed. The flow's script is read and
# patched into the output folder at run time; it is never changed. Not part of any stage or of
# make signoff.
#
# Usage: scripts/fill_trial.sh BUILD_FOLDER CLEARANCE_UM OUTDIR [SQUARE_UM:SPACING_UM]
# The optional last argument adds a pattern of smaller squares on Metal2 to Metal4 after the
# flow's own two. Writes OUTDIR/trial.gds and OUTDIR/gds.txt (the fill report).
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
    square=${extra%%:*}; spacing=${extra#*:}
    sed -i -E "s/^(    \(\"Metal[234]\", [0-9]+, [0-9.]+, \[.*)\], False\),$/\1, ($square, $spacing)], False),/" "$out/gds_trial.py"
    [ "$(grep -c "($square, $spacing)\], False)," "$out/gds_trial.py")" = 3 ] \
        || { echo "fill-trial: FAIL, the extra pattern was not added on three layers"; exit 2; }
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
