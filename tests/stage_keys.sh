#!/usr/bin/env bash
# Stage keys: a checkout laid anew (every file's date renewed) redoes no stage, and a change to
# the content of one stage's script redoes that stage and what reads its database, no other.
# Run after make floorplan; exits non-zero on any other behaviour.
set -euo pipefail
build=${BUILD:-build/avm_bank}
stamp() { stat -c %Y.%y "$build/$1"; }
before="$(stamp 1_synth.v) $(stamp 2_1_floorplan.odb) $(stamp 2_floorplan.odb)"
sleep 1
git ls-files -z | xargs -0 touch
make --no-print-directory floorplan BUILD="$build" > /tmp/stage_keys_touch.log
after="$(stamp 1_synth.v) $(stamp 2_1_floorplan.odb) $(stamp 2_floorplan.odb)"
if [ "$before" != "$after" ]; then
    echo "FAIL stage keys: renewed file dates redid a stage"; cat /tmp/stage_keys_touch.log; exit 1
fi
echo "PASS renewed dates redo nothing"
saved=$(mktemp)
cp flow/lib/pdn.tcl "$saved"
trap 'cp "$saved" flow/lib/pdn.tcl; rm -f "$saved"' EXIT
echo "# stage key test: a content change" >> flow/lib/pdn.tcl
make --no-print-directory floorplan BUILD="$build" > /tmp/stage_keys_change.log
ran=$(grep -o '^[0-9a-z_]*: [0-9]* s$' /tmp/stage_keys_change.log | cut -d: -f1 | tr '\n' ' ')
if [ "$ran" != "2_2_pdn " ]; then
    echo "FAIL stage keys: a change to flow/lib/pdn.tcl redid '$ran', not '2_2_pdn '"; exit 1
fi
echo "PASS a change to flow/lib/pdn.tcl redoes 2_2_pdn alone"
