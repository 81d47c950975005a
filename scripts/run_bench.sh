#!/usr/bin/env bash
# Build the top-level testbench with Verilator and run every bench entry.
# Usage: scripts/run_bench.sh [BUILD_DIR [SOURCE_DIR]]   (SEED=N picks the random start)
# SOURCE_DIR, from the top, holds copies of designs/, rtl/ and tb/ (an ECO's patched copy).

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${1:-build/bench}
source=$(cd "${2:-.}" && pwd)
seed=${SEED:-1}
design=$source/designs/sanaga_fec.json
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

mkdir -p "$build"
build=$(cd "$build" && pwd)

# file lists and runs from the design description
python3 - "$design" "$build" "$source" "$root" <<'PY'
import json, os, sys
design = json.load(open(sys.argv[1]))
build, source, root = sys.argv[2:5]
bench = design["bench"]
with open(build + "/files.f", "w") as out:
    for name in design["files"] + bench["files"]:
        out.write(os.path.relpath(os.path.join(source, name), root) + "\n")
with open(build + "/runs.txt", "w") as out:
    for entry in bench["plusargs"]:
        out.write(entry + "\n")
with open(build + "/period.txt", "w") as out:
    out.write(str(design["clocks"][0]["period_ns"]) + "\n")
PY

# Long processes are split into functions of 1,000 statements, as the
# sign-off build does, so that a bench that only builds unsplit fails here.
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 2 \
  --output-split-cfuncs 1000 --output-groups 4 \
  --x-assign unique --x-initial unique -DFUNCTIONAL \
  --top-module sanaga_fec_tb --Mdir "$build/obj" -o sanaga_fec_tb \
  "$source/tb/cells/sg13g2_slgcp_1.sv" "$source/tb/cells/sg13g2_tiehi.sv" "$source/tb/cells/sg13g2_tielo.sv" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
  -f "$build/files.f" > "$build/build.log" 2>&1 || {
    tail -n 30 "$build/build.log"
    echo "0 passed, 1 failed"
    exit 1
  }

# runs
period=$(cat "$build/period.txt")
passed=0
failed=0
total_seconds=0
while read -r entry; do
  [ -n "$entry" ] || continue
  name=$(echo "${entry#+}" | sed 's/ +/,/g')
  log="$build/${name//[^A-Za-z0-9_=,.-]/_}.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 300 "$build/obj/sanaga_fec_tb" $entry "+verilator+seed+$seed" +verilator+rand+reset+2 \
    "+period_ns=$period" > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total_seconds=$(echo "$total_seconds + $seconds" | bc)
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '^%Error' -e 'Assertion failed' "$log"; then
    result=PASS
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  printf '%-4s %-24s %6.1f s  %s\n' "$result" "$name" "$seconds" "$(grep -e '^FIGURE' -e '^RECORD' "$log" | tr '\n' ' ')"
done < "$build/runs.txt"

printf 'all runs %.1f s\n' "$total_seconds"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
