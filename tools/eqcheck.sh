#!/bin/bash
# Equivalence of a layout netlist with stitched scan chains against the RTL
# usage: tools/eqcheck.sh TOP NETLIST STAGES WORK "LIBS" RTL...

# eqcheck refuses paths through links and inputs in its working folder, so it runs in the real path of WORK
# with its inputs in WORK/in. The scan outputs come off both sides and scan_en is held low.
set -euo pipefail
top=$1 netlist=$2 stages=$3 work=$4 libs=$5
shift 5

mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

lib_flags=()
for lib in $libs; do lib_flags+=(--lib "$lib"); done
gatesyn ref --top "$top" "${lib_flags[@]}" --remove-port scan_out \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1

# The netlist keeps the scan_out nets as wires.
sed -e '/^module /,/;/s/\bscan_out\b,\?//' -e 's/^\( *\)output \(\[[0-9]*:0\] \)\?scan_out;/\1wire \2scan_out;/' \
    "$netlist" > "$work/in/net.v"
cp -r "$stages" "$work/in/stages"

# Where the RTL leaves a value open (x, undriven, full_case, parallel_case), golden_x: free asks the netlist to
# match every value of that x, which no synthesis does; dont_care lets any value pass there, and the findings
# that made it so are printed.
golden_x=free
if grep -E '^(x|undriven|full_case|parallel_case)\s' "$work/in/ref.findings"; then
    golden_x=dont_care
fi

lib_list=$(printf "'%s', " $libs)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
ignored_cells: ['TAPCELL_ASAP7_75t_L']
hints: ['in/stages']
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: ${THREADS:-8}
budget_wall_s: ${EQCHECK_WALL:-600}
JOB

cd "$work"
eqcheck --config job.yaml
