#!/bin/bash
set -u
cd "$(dirname "$0")/.."

usage() {
  cat <<'TEXT'
usage: tools/xcheck.sh [--seed N] [--undriven PORT]

Runs tb/xcheck_tb.sv in poppy (four-state), on the level of the design description in DESIGN
(default design.json), and fails if any control output (pay_valid, pay_sof,
pay_eof, pay_fail, rec_valid, ring_out_valid, scan_out) is unknown once the resets have acted, or
if the run does not carry a codeword, a record and ring responses through.

  --seed N         poppy seed (default 1)
  --undriven PORT  leave one input floating to see the check fail: rst_core_n, rst_lane_n,
                   rst_ring_n, lane_valid, rec_ready, ring_in_valid or scan_en.
                   "tools/xcheck.sh --undriven rst_ring_n" must fail with
                   "XCHECK UNKNOWN ring_out_valid".
TEXT
}

seed=1
undriven=""
while [ $# -gt 0 ]; do
  case "$1" in
    --seed) seed="$2"; shift 2 ;;
    --undriven) undriven="$2"; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    *) usage >&2; exit 2 ;;
  esac
done

# The design description names the level: its RTL, defines and bench, and its build folder
# (design_NAME.json builds in build/NAME).
design=${DESIGN:-design.json}
[ -f "$design" ] || { echo "xcheck: FAIL, no design description $design"; exit 1; }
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

out=$build/xcheck
mkdir -p "$out"
log="$out/xcheck${undriven:+_$undriven}.log"
list="$out/files.f"

command -v poppy > /dev/null || { echo "xcheck: FAIL, poppy not found"; exit 1; }
cell_models="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
[ -f "$cell_models" ] || { echo "xcheck: FAIL, no cell models at $cell_models"; exit 1; }

# RTL in the order of the description, memory models, then the check's own top
describe '"\n".join(d["files"])' > "$list" || { echo "xcheck: FAIL, $design unreadable"; exit 1; }
ls tb/models/*.sv >> "$list"
echo "-v $cell_models" >> "$list"
echo tb/fec_bench_pkg.sv >> "$list"
echo tb/xcheck_tb.sv >> "$list"
while read -r file; do
  file="${file#-v }"
  [ -f "$file" ] || { echo "xcheck: FAIL, missing $file"; exit 1; }
done < "$list"

plusargs=()
[ -n "$undriven" ] && plusargs+=("+undriven=$undriven")
timeout 900 poppy sim -f "$list" "${defines[@]}" --top xcheck_tb --seed "$seed" "${plusargs[@]}" > "$log" 2>&1
status=$?

grep '^XCHECK' "$log"
if [ $status -ne 0 ]; then
  echo "xcheck: FAIL, the simulator exited with $status (log $log)"
  exit 1
fi
if grep -q '^XCHECK UNKNOWN' "$log"; then
  echo "xcheck: FAIL, unknown control outputs after reset (log $log)"
  exit 1
fi
if [ "$(grep '^XCHECK' "$log" | tail -1)" != "XCHECK PASS" ]; then
  echo "xcheck: FAIL, the run did not end with XCHECK PASS (log $log)"
  exit 1
fi
echo "xcheck: PASS"
