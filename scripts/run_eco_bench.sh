#!/usr/bin/env bash
# Run the ECO rehearsal's testbench on a copy of the RTL.
# Usage: scripts/run_eco_bench.sh RTL_DIR [BUILD_DIR]   (paths from the top; SEED=N as for run_bench.sh)

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
[ $# -ge 1 ] || { echo "usage: $0 RTL_DIR [BUILD_DIR]" >&2; exit 2; }
rtl=$(cd "$1" && pwd)
build=${2:-build/bench_eco}
rehearsal=tests/cases/eco_rehearsal

mkdir -p "$build"
source=$(cd "$build" && pwd)/source
case "$rtl/" in
  "$source"/*) echo "RTL_DIR must lie outside $source, which is made again here" >&2; exit 2 ;;
esac

# the given RTL, the bench with the rehearsal's change, the design description
rm -rf "$source"
mkdir -p "$source"
cp -r "$rtl" "$source/rtl"
cp -r tb designs "$source/"
patch -p1 -s -d "$source" < "$rehearsal/tb.patch"

exec scripts/run_bench.sh "$build" "$source"
