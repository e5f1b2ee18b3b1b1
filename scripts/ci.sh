#!/usr/bin/env bash
# Runs each CI step, prints its verdict, and closes with the pass and fail counts.
set -u
passed=0
failed=0
mkdir -p build/ci

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log"
  fi
}

expect_fail() {
  ! "$@"
}

# FUNCTION
step issue_table python3 tools/gen_issue_table.py --check
step issue_table_negative python3 tools/gen_issue_table.py --self-test
step model_self_check python3 model/avm_model.py
step cases_current bash -c "python3 model/gen_cases.py && git diff --exit-code --stat tests/cases"
step signoff_function signoff run signoff/avm_bank.toml --only lock,design,bench,coverage,mutants -j 8 --out build/ci/signoff_function

# STRUCTURE CHECK ON ITS OWN TEST INPUTS
LIB=$PDK_ROOT/ihp-sg13g2/libs.ref
STRUCTURE_LIBS="$LIB/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib $LIB/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
step reset_structure_good python3 scripts/check_reset_structure.py --netlist tests/cases/reset_structure/good.v --liberty $STRUCTURE_LIBS
step reset_structure_bad expect_fail python3 scripts/check_reset_structure.py --netlist tests/cases/reset_structure/bad.v --liberty $STRUCTURE_LIBS
step kit_deck_cases make kit-deck-cases

# FLOW THROUGH DETAILED PLACEMENT
step synth make synth
step reset_structure make check-reset-structure
step floorplan make floorplan
step stage_keys tests/stage_keys.sh
step place make place
step floorplan_targets make check-floorplan CHECK_DB=build/avm_bank/3_place.odb
step floorplan_targets_negative make check-floorplan-bad
step scan_stage_negative make check-scan-stage-bad
step scan_shift make check-scan-shift
step scan_shift_negative make check-scan-shift-bad
step four_state make check-four-state
step four_state_negative make check-four-state-bad
step signoff_early signoff run signoff/avm_bank.toml --early build/avm_bank/3_place.odb --out build/ci/signoff_early

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
