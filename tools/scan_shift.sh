#!/bin/bash
set -u
cd "$(dirname "$0")/.."

usage() {
  cat <<'TEXT'
usage: tools/scan_shift.sh [--netlist FILE] [--seed N] [--flip-chain N] [--cut-chain N]

Traces the 16 scan chains of the layout's netlist through SI and QN (scripts/scan_chains.py), then
runs tb/scan_shift_tb.sv on that netlist in poppy with scan_en high and every clock at 10 ns: a
random pattern goes in at each scan_in and must come out at its scan_out after the chain's length,
inverted where the chain inverts. Fails on any wrong or unknown bit, a missing netlist, or a chain
that cannot be traced.

  --netlist FILE   netlist to check (default: the routed netlist of the level of the design
                   description in DESIGN, build/final/baskunchak_fec.v for design.json)
  --seed N         pattern seed (default 1)
  --flip-chain N   expect chain N's pattern inverted; "tools/scan_shift.sh --flip-chain 3" must fail
                   with "SCAN ERROR chain 3"
  --cut-chain N    check a copy of the netlist in which chain N takes the SI of its middle flop from a
                   constant; "tools/scan_shift.sh --cut-chain 5" must fail in the trace
TEXT
}

design=${DESIGN:-design.json}
grade=$(basename "$design" .json)
grade=${grade#design}
grade=${grade#_}
build=${BUILD:-build${grade:+/$grade}}
netlist=$build/final/baskunchak_fec.v
seed=1
flip=""
cut=""
while [ $# -gt 0 ]; do
  case "$1" in
    --netlist) netlist="$2"; shift 2 ;;
    --seed) seed="$2"; shift 2 ;;
    --flip-chain) flip="$2"; shift 2 ;;
    --cut-chain) cut="$2"; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    *) usage >&2; exit 2 ;;
  esac
done

out=$build/scan_shift
mkdir -p "$out"
command -v poppy > /dev/null || { echo "scan shift: FAIL, poppy not found"; exit 1; }
[ -s "$netlist" ] || { echo "scan shift: FAIL, no netlist at $netlist (run make finish)"; exit 1; }
for file in tb/scan_shift_tb.sv tb/models/fakeram7_64x256.sv tb/models/fakeram_256x128.sv tb/models/fakeram7_256x32.sv; do
  [ -f "$file" ] || { echo "scan shift: FAIL, missing $file"; exit 1; }
done

# A cut chain is checked on a copy, so the trace of the copy must fail
if [ -n "$cut" ]; then
  python3 scripts/scan_chains.py "$netlist" --out "$out/chains_uncut.txt" --cut "$cut" "$out/cut.v" ||
    { echo "scan shift: FAIL, the netlist to cut does not trace"; exit 1; }
  netlist="$out/cut.v"
fi

python3 scripts/scan_chains.py "$netlist" --out "$out/chains.txt" --cells "$out/cells.v" > "$out/chains.log" 2>&1
status=$?
cat "$out/chains.log"
[ $status -eq 0 ] || { echo "scan shift: FAIL, the chains do not trace"; exit 1; }

plusargs=("+chains=$out/chains.txt" "+seed=$seed")
[ -n "$flip" ] && plusargs+=("+flip_chain=$flip")
log="$out/scan_shift${flip:+_flip$flip}.log"
timeout 1200 poppy sim "$out/cells.v" tb/models/fakeram7_64x256.sv tb/models/fakeram_256x128.sv \
  tb/models/fakeram7_256x32.sv "$netlist" tb/scan_shift_tb.sv --top scan_shift_tb --seed "$seed" \
  "${plusargs[@]}" > "$log" 2>&1
status=$?

grep '^SCAN' "$log"
if [ $status -ne 0 ]; then
  echo "scan shift: FAIL, the simulator exited with $status (log $log)"
  exit 1
fi
if ! grep -q '^SCAN PASS$' "$log" || grep -q '^SCAN ERROR' "$log"; then
  echo "scan shift: FAIL (log $log)"
  exit 1
fi
echo "scan shift: PASS, 16 chains of $netlist"
