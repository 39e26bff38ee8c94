#!/usr/bin/env bash
# Landing checks of both levels, baskunchak_fec (design.json) and its 18-iteration grade
# baskunchak_fec_l18 (design_l18.json): code table, model, committed cases, sign-off function
# group, the bench on the ID change's patched copy, four-state run, drain reads, the flow
# through global placement with its checks, equivalence and the early sign-off.
set -u
cd "$(dirname "$0")/.."

out=build/ci
python=${PYTHON_EXE:-python3}
rm -rf "$out"
mkdir -p "$out/results"

# Each step leaves its verdict in results/NAME, so that steps can also run in the background.
step() {
  local name=$1
  shift
  local log="$out/$name.log"
  local start=$(date +%s)
  if "$@" > "$log" 2>&1; then
    echo "PASS $name ($(( $(date +%s) - start )) s)" | tee "$out/results/$name"
  else
    {
      echo "FAIL $name ($(( $(date +%s) - start )) s), last lines of $log:"
      tail -25 "$log" | sed 's/^/    /'
    } | tee "$out/results/$name"
  fi
}

# A check of our own must also fail on its planted bad input.
expect_fail() {
  ! "$@"
}

# Release 1.0's sets, then each level's sets with the two BCH words of D = 0
regenerate_cases() {
  rm -rf "$out/cases" "$out/cases_l8" "$out/cases_l18"
  python3 model/make_cases.py --out "$out/cases" &&
  diff -r -x README.rst -x '*table.json' -x l8 -x l18 "$out/cases" tests/cases &&
  python3 model/make_cases.py --bch-d-zero --out "$out/cases_l8" &&
  diff -r -x README.rst "$out/cases_l8" tests/cases/l8 &&
  python3 model/make_cases.py --cols 2 --bch-d-zero --out "$out/cases_l18" &&
  diff -r -x README.rst "$out/cases_l18" tests/cases/l18
}

# Without its heavy converging codeword the set cannot make the drop runs fall behind the lane.
cases_planted() {
  ! python3 model/make_cases.py --cols 2 --without-heavy --out "$out/cases_planted" > "$out/cases_planted.txt" 2>&1 &&
  grep -q "the drops run does not fall behind the lane" "$out/cases_planted.txt"
}

xcheck_planted() {
  ! bash tools/xcheck.sh --undriven rst_ring_n > "$out/xcheck_planted.txt" 2>&1 &&
  grep -q "XCHECK UNKNOWN ring_out_valid" "$out/xcheck_planted.txt"
}

drain_reads_planted() {
  ! bash tools/drain_reads.sh --plant > "$out/drain_reads_planted.txt" 2>&1 &&
  grep -q "drain from .* other accesses" "$out/drain_reads_planted.txt"
}

# The M1 check passes on a via dropped on a cell's pin and fails on a changed M1 shape or pin
# text; the mask report fails on a file that it cannot read.
masks_planted() {
  local layouts=$out/masks
  $python scripts/mask_report.py --write-test "$layouts" &&
  $python scripts/check_layer_xor.py "$layouts/base.gds" "$layouts/via_and_wire.gds" 19 &&
  expect_fail $python scripts/check_layer_xor.py "$layouts/base.gds" "$layouts/m1_shape.gds" 19 &&
  expect_fail $python scripts/check_layer_xor.py "$layouts/base.gds" "$layouts/m1_text.gds" 19 &&
  expect_fail $python scripts/mask_report.py "$layouts/base.gds" "$layouts/none.gds"
}

# The committed DRC draw records of each changed block read back into one coverage figure, for
# release 1.3.1's layouts and for release 1.4's; a record with a judged marker, or one of another
# level, is refused.
drc_records() {
  local level
  for level in baskunchak_fec baskunchak_fec_l18; do
    $python scripts/drc_windows.py --level $level --records runs/drc_windows/$level-id/seed-*.txt || return 1
    $python scripts/drc_windows.py --level $level --plan runs/drc_windows/$level-id/listed.txt \
      runs/drc_windows/$level-id/seed-*.txt || return 1
    $python scripts/drc_windows.py --level $level --records runs/drc_windows/release_1.4/$level-id/seed-*.txt || return 1
  done
  local planted=$out/drc_planted.txt
  sed 's/^judged_markers: 0$/judged_markers: 1/' runs/drc_windows/baskunchak_fec-id/seed-1.txt > "$planted"
  expect_fail $python scripts/drc_windows.py --records "$planted" &&
  expect_fail $python scripts/drc_windows.py --level baskunchak_fec_l18 --records runs/drc_windows/baskunchak_fec-id/seed-1.txt
}

signoff_function() {
  local level=$1 checks=$2
  signoff run signoff/$level.toml --only "$checks" --out "$out/signoff_function_$level"
}

# The ID change is a patch that make applies to a copy of the RTL and bench
id_bench() {
  local level=$1 design=$2
  make --no-print-directory id-source DESIGN="$design" &&
  signoff run signoff/$level-id.toml --only design,bench --out "$out/id_bench_$level"
}

# CODE AND MODEL
step code_table python3 model/check_code.py
step code_table_planted python3 model/check_code.py --self-test
step model_self_check python3 model/fec_model.py --self-check
step model_planted python3 model/fec_model.py --self-check --plant-fault one-cycle
step model_planted_bch python3 model/fec_model.py --self-check --plant-fault correct-failed
step model_planted_d_zero python3 model/fec_model.py --self-check --plant-fault d-zero-single
step cases_regenerated regenerate_cases
step cases_planted cases_planted

# MASK AND DRC WINDOW SCRIPTS
step mask_report $python scripts/mask_report.py --self-test
step masks_planted masks_planted
step drc_records drc_records

# FUNCTION
# The two levels' sign-off function groups, mutants their longest part, run beside the rest.
# Each is followed by its level's bench on the ID change's patched copy.
{
  step signoff_function signoff_function baskunchak_fec lock,design,bench,coverage,mutants
  step id_bench id_bench baskunchak_fec design.json
} &
{
  step signoff_function_l18 signoff_function baskunchak_fec_l18 lock,design,bench,coverage,mutants
  step id_bench_l18 id_bench baskunchak_fec_l18 design_l18.json
} &
# The grade's flow through global placement, in its own build folder, runs beside them too.
step flow_l18 make --no-print-directory ci-flow DESIGN=design_l18.json &
step four_state bash tools/xcheck.sh
step four_state_l18 env DESIGN=design_l18.json bash tools/xcheck.sh
step four_state_planted xcheck_planted
step drain_reads bash tools/drain_reads.sh
step drain_reads_l18 env DESIGN=design_l18.json bash tools/drain_reads.sh
step drain_reads_planted drain_reads_planted

# FLOW THROUGH GLOBAL PLACEMENT
step flow make --no-print-directory ci-flow

wait

# A step that left no verdict failed.
expected=(code_table code_table_planted model_self_check model_planted model_planted_bch model_planted_d_zero cases_regenerated
  cases_planted mask_report masks_planted drc_records signoff_function signoff_function_l18 id_bench id_bench_l18 four_state four_state_l18
  four_state_planted drain_reads drain_reads_l18 drain_reads_planted flow flow_l18)
passed=0
failures=()
for name in "${expected[@]}"; do
  if grep -q "^PASS" "$out/results/$name" 2> /dev/null; then
    passed=$((passed + 1))
  else
    failures+=("$name")
  fi
done
echo "failed checks: ${failures[*]:-none}"
echo "$passed passed, ${#failures[@]} failed"
[ ${#failures[@]} -eq 0 ]
