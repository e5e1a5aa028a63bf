#!/bin/sh
# Equivalence of a netlist of the flow with the RTL, in functional mode: tools/equiv.sh OUT_DIR FILE_LIST NETLIST STAGES
# Exit 0 only when eqcheck proves the two equal.
set -u

if [ $# -ne 4 ]; then
  echo "usage: $0 OUT_DIR FILE_LIST NETLIST STAGES" >&2
  exit 2
fi
threads=${THREADS:-8}
wall=${EQUIV_WALL_S:-900}
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM

# eqcheck refuses paths through symbolic links and inputs in its own folder
mkdir -p "$1" || exit 2
out=$(realpath "$1") || exit 2
file_list=$(realpath "$2") || exit 2
netlist=$(realpath "$3") || exit 2
stages=$(realpath "$4") || exit 2
for input in "$file_list" "$netlist" "$stages/ladder.txt"; do
  if [ ! -s "$input" ]; then
    echo "equiv: missing or empty $input" >&2
    exit 2
  fi
done
rm -rf "$out/inputs" "$out/report.json" "$out/eqcheck.log" "$out/job.yaml"
mkdir -p "$out/inputs"

# Libraries, slow corner, as in synthesis
libraries=""
for vt in LVT RVT SLVT; do
  for group in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
               SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib; do
    libraries="$libraries $lib_dir/asap7sc7p5t_$group"
  done
done
libraries="$libraries $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_128x64.lib"

# Reference from the RTL, without the scan outputs that the scan step rewires
cd "$out" || exit 2
lib_args=""
for library in $libraries; do lib_args="$lib_args --lib $library"; done
# shellcheck disable=SC2046,SC2086
gatesyn ref --top mmvd_top $lib_args --remove-port scan_out -o inputs/ref.v --findings inputs/findings.txt \
  $(grep -v '^[[:space:]]*\(#\|$\)' "$file_list") > ref.log 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -s inputs/ref.v ]; then
  tail -20 ref.log
  echo "equiv: FAIL, the reference was not written (exit $status)"
  exit 1
fi

# Netlist and stages beside the reference, linked hard so that no path leads through a symbolic link
cp -l "$netlist" inputs/net.v 2>/dev/null || cp "$netlist" inputs/net.v || exit 2
cp -rl "$stages" inputs/stages 2>/dev/null || cp -r "$stages" inputs/stages || exit 2

# Job. scan_en holds functional mode. Two clocks leave the glitch and crossing rules off, which
# the sign-off's crossing check covers. The RTL reads past the end of some buffers (the reference's
# findings name x there), so an x may take any value. Without the resets, paired registers can start
# in states that no reset reaches; both resets pass three synchronizer stages before the logic.
quoted=$(for library in $libraries; do printf "'%s', " "$library"; done | sed 's/, $//')
cat > job.yaml <<EOF
input_paths:
  - ['inputs/ref.v', 'inputs/ref.v.boxes']
  - ['inputs/net.v', 'inputs/ref.v.boxes']
verilog_design1_top: 'mmvd_top'
verilog_design2_top: 'mmvd_top'
liberty_files: [$quoted]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk', 'ring_clk']
constants: {scan_en: 0}
reset: {rst_n: 0, ring_rst_n: 0}
reset_cycles: 6
control_rule: off
hints: ['inputs/stages']
threads: $threads
budget_wall_s: $wall
report_json: report.json
log_file: eqcheck.log
EOF

start=$(date +%s)
eqcheck --config job.yaml > eqcheck.out 2>&1
status=$?
elapsed=$(( $(date +%s) - start ))
tail -5 eqcheck.out
if [ $status -eq 0 ]; then
  echo "equiv: PASS, netlist equal to the RTL in functional mode ($elapsed s)"
  exit 0
fi
case $status in
  1) reason="not equivalent" ;;
  2) reason="no answer within the budget" ;;
  3) reason="the netlist was refused" ;;
  4) reason="the job, a library or the reference was refused" ;;
  *) reason="the tool could not run" ;;
esac
echo "equiv: FAIL, $reason (exit $status, $elapsed s, log $out/eqcheck.out)"
exit 1
