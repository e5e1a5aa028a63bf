#!/bin/sh
# Scan shift simulation of a mmvd_top netlist in Poppy, every chain at once.
# Usage: tools/scan_shift.sh NETLIST CHAIN_RECORD [+seed or poppy options]   (exit 0 only when the run ends in SCAN SHIFT PASS)
set -u

if [ $# -lt 2 ]; then
  echo "usage: tools/scan_shift.sh NETLIST CHAIN_RECORD [options]" >&2
  exit 2
fi
netlist=$(realpath -e "$1") || exit 2
chains=$(realpath -e "$2") || exit 2
shift 2

# Every scan cell of the netlist must sit in a recorded chain
cells=$(grep -c '^[[:space:]]*SDFH[[:alnum:]_]*[[:space:]]' "$netlist")
recorded=$(awk '$1 == "chain" { total += $6 } END { print total + 0 }' "$chains")
if [ "$cells" -ne "$recorded" ]; then
  echo "scan_shift: FAIL ($cells scan cells in $netlist, $recorded in the chain record)"
  exit 1
fi

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 2
out=$(dirname "$netlist")/scan_shift_$(basename "$netlist" .v)
mkdir -p "$out" || exit 2

# Cell models of the kit, which come in the RVT flavour only. The LVT and SLVT cells share its
# function, so a renamed copy of each file serves for them.
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
: > "$out/files.f"
for group in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020; do
  model=$models/asap7sc7p5t_$group.v
  if [ ! -f "$model" ]; then
    echo "scan_shift: missing $model" >&2
    exit 2
  fi
  echo "$model" >> "$out/files.f"
  for flavour in L SL; do
    sed "s/_ASAP7_75t_R\\b/_ASAP7_75t_$flavour/g" "$model" > "$out/${group}_$flavour.v" || exit 2
    echo "$out/${group}_$flavour.v" >> "$out/files.f"
  done
done
echo "$models/empty.v" >> "$out/files.f"
for flavour in L SL; do
  sed "s/_ASAP7_75t_R\\b/_ASAP7_75t_$flavour/g" "$models/empty.v" > "$out/empty_$flavour.v" || exit 2
  echo "$out/empty_$flavour.v" >> "$out/files.f"
done
ls rtl/macros/*.v >> "$out/files.f"
echo "$netlist" >> "$out/files.f"
echo tb/scan_shift_tb.sv >> "$out/files.f"

log=$out/scan_shift.log
start=$(date +%s)
poppy sim -f "$out/files.f" --top scan_shift_tb --threads 4 --build-threads 4 --timescale 1ns/1ps -nospecify --seed 1 +chains="$chains" "$@" > "$log" 2>&1
status=$?
echo "scan_shift: $(($(date +%s) - start)) s in the simulator, log $log"
grep '^scan_shift: \|^chain \|^SCAN SHIFT' "$log"
if [ "$status" -ne 0 ] || [ "$(tail -n 1 "$log")" != "SCAN SHIFT PASS" ]; then
  tail -n 5 "$log" | grep -v '^scan_shift: \|^chain \|^SCAN SHIFT'
  echo "scan_shift: FAIL (exit $status)"
  exit 1
fi
echo "scan_shift: PASS"
