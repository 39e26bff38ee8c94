#!/usr/bin/env bash
# Run by make signoff once the block is built: the hand-off views and their checks, the project's
# own checks of what the sign-off command doesn't measure, then that command. Every check runs,
# and the run fails if any of them fails.
set -u
cd "$(dirname "$0")/.."

# The level is that of the design description in DESIGN (default design.json).
design=${DESIGN:-design.json}
grade=$(basename "$design" .json)
grade=${grade#design}
grade=${grade#_}
level=baskunchak_fec${grade:+_$grade}
build=${BUILD:-build${grade:+/$grade}}
top=baskunchak_fec
export DESIGN=$design BUILD=$build
out=$build/signoff_checks

# CHANGE=id signs off the metal-only ID change instead of the base: its own configuration, its
# routed block in build/id_eco, and the patched copy's description for the RTL runs.
change=${CHANGE:-}
config=signoff/$level${change:+-$change}.toml
final=$build/final
checks=$build
block=()
if [ -n "$change" ]; then
  final=$build/${change}_eco
  checks=$final
  block=(FINAL_STAGE=${change}_eco RULES_STAGE=${change}_eco FINAL=$final HANDOFF=$final/handoff
         HANDOFF_RUN=$final/handoff_run CHECKS_DIR=$final)
  out=$final/signoff_checks
fi
mkdir -p "$out"
passed=()
failed=()

step() {
  local name=$1
  shift
  local log="$out/$name.log"
  local start=$(date +%s)
  if "$@" > "$log" 2>&1; then
    passed+=("$name")
    echo "PASS $name ($(( $(date +%s) - start )) s)"
  else
    failed+=("$name")
    echo "FAIL $name ($(( $(date +%s) - start )) s), last lines of $log:"
    tail -15 "$log" | sed 's/^/    /'
  fi
}

# The configuration reads the layout from the level's folder under build/, so only that build
# can be signed off.
# SIGNOFF_ARGS passes more options, such as --record for a run that renews runs/signoff.csv.
whole_signoff() {
  local expected=build${grade:+/$grade}
  if [ "$(realpath -m "$build")" != "$(realpath -m "$expected")" ]; then
    echo "the sign-off configuration of $level reads $expected/, not $build"
    return 1
  fi
  signoff run $config ${SIGNOFF_ARGS:-} > "$out/signoff_run.txt" 2>&1
  local status=$?
  cat "$out/signoff_run.txt"
  # Only SIGNOFF PASS signs off; OPEN also exits 0.
  [ $status -eq 0 ] && tail -1 "$out/signoff_run.txt" | grep -q '^SIGNOFF PASS'
}

routed_floorplan() {
  CHECK_DB=$final/final.odb make --no-print-directory check-floorplan
}

routed_utilization() {
  CHECK_DB=$final/final.odb CHECK_FINAL=1 make --no-print-directory check-utilization
}

# Setup and hold at every endpoint of the base's and the changed block, both read from their DEF;
# only the patch's paths may move by more than a picosecond in hold, and neither worst slack may
CHANGE_TOLERANCE_PS=1.0
change_slack() {
  make --no-print-directory endpoint-slack &&
  make --no-print-directory endpoint-slack "${block[@]}" &&
  python3 scripts/compare_slack.py "$build/final/endpoint_slack.txt" "$final/endpoint_slack.txt" \
    $CHANGE_TOLERANCE_PS "$final/patch_paths.txt"
}

# The RTL runs of a change take the patched copy
patched() {
  DESIGN=$final/design.json BUILD=$final "$@"
}

# Utilization and SLVT share after every stage from placement on, as the check prints them; only
# the routed block is held to the window.
utilization_by_stage() {
  local stage status=0
  for stage in global_place place cts route eco; do
    echo "== $stage"
    CHECK_DB=$build/$stage/$stage.odb make --no-print-directory check-utilization || status=1
  done
  return $status
}

# VIEWS AND OWN CHECKS
step views make --no-print-directory views "${block[@]}"
step abstract make --no-print-directory check-abstract "${block[@]}"
if [ -n "$grade" ]; then
  step pin_order python3 scripts/check_pin_order.py scripts/abstract_release_1.0.txt "$checks/handoff/$top.lef"
fi
step scan_shift env BUILD=$checks bash tools/scan_shift.sh --netlist "$final/$top.v"
step rule_reports make --no-print-directory rule-reports "${block[@]}"
step floorplan_routed routed_floorplan
step utilization_routed routed_utilization
step clock_skew make --no-print-directory check-skew "${block[@]}"
step memory_gates make --no-print-directory memory-gates "${block[@]}"
if [ -n "$change" ]; then
  # The M1 mask (every datatype of GDS layer 19) is the base's; the frozen check holds M8 and M9.
  step held_m1 "${PYTHON_EXE:-python3}" scripts/check_layer_xor.py "$build/final/$top.gds" "$final/$top.gds" 19
  # The masks that the change needs, for the integration notes; this judges nothing.
  step mask_list "${PYTHON_EXE:-python3}" scripts/mask_report.py \
    --names "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/KLayout/asap7.lyp" "$build/final/$top.gds" "$final/$top.gds"
  # DRC over every window: the sign-off judges about a fifth of the die's windows in a run, so the
  # committed records of the command's draws on this layout (same geometry digest) must judge
  # every window, those of the patch's nets among them, with no judged marker. Release 1.4's
  # layouts keep their records in a folder of their own.
  step drc_coverage "${PYTHON_EXE:-python3}" scripts/drc_windows.py --level "$level" \
    --patch "$final/$top.def" "$final/patch_nets.txt" --gds "$final/$top.gds" --all \
    --records runs/drc_windows/release_1.4/$level-$change/seed-*.txt
  step endpoint_slack change_slack
  step four_state patched bash tools/xcheck.sh
  step drain_reads patched bash tools/drain_reads.sh
  step equivalence make --no-print-directory ${change}-equivalence
else
  step four_state bash tools/xcheck.sh
  step floorplan_placed make --no-print-directory check-floorplan
  step utilization_placed make --no-print-directory check-utilization
  step utilization_by_stage utilization_by_stage
  step equivalence make --no-print-directory equivalence-routed
fi

# SIGN-OFF
step signoff whole_signoff

echo "$level passed: ${passed[*]:-none}"
echo "$level failed: ${failed[*]:-none}"
[ ${#failed[@]} -eq 0 ]
