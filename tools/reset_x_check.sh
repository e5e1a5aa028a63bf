#!/bin/sh
# Four-state reset check of mmvd_top in Poppy: no ready, res_valid or ring_sdo is X once a reset has acted.
# Usage: [SOURCE_DIR=DIR] tools/reset_x_check.sh [+xbad=early] [+seed=N]   (exit 0 only when the run ends in BENCH PASS)
# SOURCE_DIR, relative to the project's root, holds another revision's rtl/ and tb/ (default: the root's).
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 2
src=${SOURCE_DIR:-.}
out=${OUT_DIR:-build/tb/reset_x}
mkdir -p "$out"

# Cell models of the clock gates, from the installed kit
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
if [ ! -f "$src/rtl/files.f" ] || [ ! -f "$cells" ]; then
  echo "reset_x_check: missing $src/rtl/files.f or $cells" >&2
  exit 2
fi

# Sources: the RTL in files.f order, the macro models, the bench
: > "$out/files.f"
grep -v '^[[:space:]]*\(#\|//\|$\)' "$src/rtl/files.f" | sed "s|^|$src/|" >> "$out/files.f"
ls "$src"/rtl/macros/*.v >> "$out/files.f"
echo "$cells" >> "$out/files.f"
echo "$src/tb/mmvd_tb.sv" >> "$out/files.f"

log=$out/xcheck.log
poppy sim -f "$out/files.f" --top mmvd_tb --timescale 1ns/1ps -nospecify --seed 1 +test=xcheck "$@" > "$log" 2>&1
status=$?
tail -n 3 "$log"
if [ "$status" -ne 0 ] || [ "$(tail -n 1 "$log")" != "BENCH PASS" ]; then
  echo "reset_x_check: FAIL (exit $status, log $log)"
  exit 1
fi
echo "reset_x_check: PASS"
