#!/bin/sh
# One bench run of C0's sources in Poppy with extra files, such as the lockstep check and B0's renamed RTL.
# Usage: tools/lockstep_sim.sh LOG SOURCE_DIR FILE... -- +PLUSARG...
# (exit 0 only when the run ends in BENCH PASS, 1 when it fails, 2 when it cannot run)
set -u

if [ $# -lt 3 ]; then
  echo "usage: tools/lockstep_sim.sh LOG SOURCE_DIR FILE... -- +PLUSARG..." >&2
  exit 2
fi
log=$1
source_dir=$2
shift 2

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 2
mkdir -p "$(dirname "$log")"
list=${log%.log}.f

# Cell models of the clock gates, from the installed kit
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
for file in "$source_dir/rtl/files.f" "$source_dir/tb/mmvd_tb.sv" "$cells"; do
  if [ ! -f "$file" ]; then
    echo "lockstep_sim: missing $file" >&2
    exit 2
  fi
done

# Sources: the RTL in files.f order, the macro models, the cells, the bench, then the extra files
grep -v '^[[:space:]]*\(#\|//\|$\)' "$source_dir/rtl/files.f" | sed "s|^|$source_dir/|" > "$list"
ls "$source_dir"/rtl/macros/*.v >> "$list"
echo "$cells" >> "$list"
echo "$source_dir/tb/mmvd_tb.sv" >> "$list"
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  if [ ! -f "$1" ]; then
    echo "lockstep_sim: missing $1" >&2
    exit 2
  fi
  echo "$1" >> "$list"
  shift
done
if [ "${1:-}" != "--" ]; then
  echo "lockstep_sim: no -- ahead of the plusargs" >&2
  exit 2
fi
shift

poppy sim -f "$list" --top mmvd_tb --timescale 1ns/1ps -nospecify --threads 1 --seed 1 "$@" > "$log" 2>&1
status=$?
tail -n 3 "$log"
if [ "$status" -ne 0 ] || [ "$(tail -n 1 "$log")" != "BENCH PASS" ]; then
  echo "lockstep_sim: FAIL (exit $status, log $log)"
  exit 1
fi
echo "lockstep_sim: PASS ($log)"
