#!/bin/bash
set -u
cd "$(dirname "$0")/.."

usage() {
  cat <<'TEXT'
usage: tools/drain_reads.sh [--plant]

Runs every bench run of the design description in DESIGN (default design.json) in poppy with tb/frame_store_probe.sv bound to the frame
store macros and +drain_reads, and fails unless each run passes and checks the store reads of
at least one drain. The sign-off's bench may not reach inside the design, so the probes are
compiled in here only.

  --plant  run the description's first run (the workload) alone on a copy of the RTL in which the BCH decoder's test for
           pass 2 (state == PASS2 in chien_pass) is stuck at true, with the RTL's own
           assertions dropped. It must fail with "drain from ... other accesses".
TEXT
}

plant=0
while [ $# -gt 0 ]; do
  case "$1" in
    --plant) plant=1; shift ;;
    -h|--help) usage; exit 0 ;;
    *) usage >&2; exit 2 ;;
  esac
done

# The design description names the level: its RTL, defines and bench, and its build folder
# (design_NAME.json builds in build/NAME).
design=${DESIGN:-design.json}
[ -f "$design" ] || { echo "drain_reads: FAIL, no design description $design"; exit 1; }
grade=$(basename "$design" .json)
grade=${grade#design}
grade=${grade#_}
build=${BUILD:-build${grade:+/$grade}}
describe() {
  python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(eval(sys.argv[2]))' "$design" "$1"
}
defines=()
for define in $(describe '" ".join("%s=%s" % item for item in (d.get("defines") or {}).items())'); do
  defines+=("-D" "$define")
done

out=$build/drain_reads
mkdir -p "$out"
list="$out/files.f"

command -v poppy > /dev/null || { echo "drain_reads: FAIL, poppy not found"; exit 1; }
cell_models="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
[ -f "$cell_models" ] || { echo "drain_reads: FAIL, no cell models at $cell_models"; exit 1; }

# PLANTED FAULT
# The decoder then reads its store in the cycles of the locators and after pass 2.
rtl=rtl
options=()
if [ $plant -eq 1 ]; then
  rtl="$out/planted_rtl"
  rm -rf "$rtl"
  cp -r rtl "$rtl"
  sed -i 's/assign chien_pass = (state == SEARCH) || (state == PASS2);/assign chien_pass = (state == SEARCH) || 1'"'"'b1;/' \
    "$rtl/bch_decoder.sv"
  cmp -s rtl/bch_decoder.sv "$rtl/bch_decoder.sv" &&
    { echo "drain_reads: FAIL, the planted fault found no chien_pass line to change"; exit 1; }
  options+=(--no-assert)
fi

# RTL in the order of design.json, memory models, the cell of the clock gates, then the bench
describe '"\n".join(d["files"])' |
  sed "s#^rtl/#$rtl/#" > "$list" || { echo "drain_reads: FAIL, $design unreadable"; exit 1; }
ls tb/models/*.sv >> "$list"
echo "-v $cell_models" >> "$list"
describe '"\n".join(d["bench"]["files"])' |
  sed 's#^\(.*/\)\{0,1\}tb/baskunchak_fec_tb.sv$#tb/frame_store_probe.sv\n&#' >> "$list"
grep -qx tb/frame_store_probe.sv "$list" || { echo "drain_reads: FAIL, the bench's file list has no tb/baskunchak_fec_tb.sv"; exit 1; }
while read -r file; do
  file="${file#-v }"
  [ -f "$file" ] || { echo "drain_reads: FAIL, missing $file"; exit 1; }
done < "$list"

# RUNS
period=$(describe 'd["clocks"][0]["period_ns"]')
if [ $plant -eq 1 ]; then
  mapfile -t runs < <(describe 'd["bench"]["plusargs"][0]')
else
  mapfile -t runs < <(describe '"\n".join(d["bench"]["plusargs"])')
fi

prefix=""
[ $plant -eq 1 ] && prefix=planted_
failed=0
for run in "${runs[@]}"; do
  log="$out/$prefix$(echo "$run" | tr -d '+' | tr ' :=/' '_.__').log"
  read -r -a plusargs <<< "$run"
  timeout 600 poppy sim -f "$list" "${defines[@]}" --top baskunchak_fec_tb --seed 1 --timescale 1ns/1ps "${options[@]}" \
    "${plusargs[@]}" +period_ns="$period" +drain_reads > "$log" 2>&1
  status=$?
  checked=$(sed -n 's/^NOTE store reads checked on \([0-9]*\) drains.*/\1/p' "$log")
  if [ $status -eq 0 ] && [ "$(grep '^BENCH' "$log" | tail -1)" = "BENCH PASS" ] && [ "${checked:-0}" -gt 0 ]; then
    echo "PASS $run: $(grep '^NOTE store reads checked' "$log" | sed 's/^NOTE //')"
  else
    failed=$((failed + 1))
    echo "FAIL $run: exit $status, ${checked:-no} drains checked (log $log)"
    grep -E '^ERROR' "$log" | head -6 | sed 's/^/    /'
  fi
done

if [ $failed -ne 0 ]; then
  echo "drain_reads: FAIL, $failed of ${#runs[@]} runs"
  exit 1
fi
echo "drain_reads: PASS, ${#runs[@]} runs"
