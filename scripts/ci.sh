#!/usr/bin/env bash
# Landing checks: code table, model, committed cases, sign-off function group, four-state run,
# drain reads, the flow through global placement with its checks, equivalence and the early
# sign-off.
set -u
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log="$out/$name.log"
  local start=$(date +%s)
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($(( $(date +%s) - start )) s), last lines of $log:"
    tail -25 "$log" | sed 's/^/    /'
  fi
}

# A check of our own must also fail on its planted bad input.
expect_fail() {
  ! "$@"
}

regenerate_cases() {
  rm -rf "$out/cases"
  python3 model/make_cases.py --out "$out/cases" &&
  diff -r -x README.rst -x '*table.json' "$out/cases" tests/cases
}

xcheck_planted() {
  ! bash tools/xcheck.sh --undriven rst_ring_n > "$out/xcheck_planted.txt" 2>&1 &&
  grep -q "XCHECK UNKNOWN ring_out_valid" "$out/xcheck_planted.txt"
}

drain_reads_planted() {
  ! bash tools/drain_reads.sh --plant > "$out/drain_reads_planted.txt" 2>&1 &&
  grep -q "drain from .* other accesses" "$out/drain_reads_planted.txt"
}

signoff_function() {
  local checks=lock,design,bench,coverage,mutants
  signoff run signoff/baskunchak_fec.toml --only "$checks" --out "$out/signoff_function"
}

# CODE AND MODEL
step code_table python3 model/check_code.py
step code_table_planted python3 model/check_code.py --self-test
step model_self_check python3 model/fec_model.py --self-check
step model_planted python3 model/fec_model.py --self-check --plant-fault one-cycle
step model_planted_bch python3 model/fec_model.py --self-check --plant-fault correct-failed
step cases_regenerated regenerate_cases

# FUNCTION
step signoff_function signoff_function
step four_state bash tools/xcheck.sh
step four_state_planted xcheck_planted
step drain_reads bash tools/drain_reads.sh
step drain_reads_planted drain_reads_planted

# FLOW THROUGH GLOBAL PLACEMENT
step flow make --no-print-directory ci-flow

echo "failed checks: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
