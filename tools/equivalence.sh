#!/bin/bash
# ============================================================================
#  equivalence.sh    Layout netlist proved against the RTL with eqcheck
# ============================================================================
#
# tools/equivalence.sh WORK NETLIST STAGES TECH_DIR PARAMS THREADS RTL...

set -euo pipefail
work=$1 netlist=$2 stages=$3 tech=$4 params=$5 threads=$6
shift 6
rtl=("$@")

# eqcheck refuses paths through links and inputs in its own folder
mkdir -p "$work"
work=$(readlink -f "$work")
rm -rf "$work/in" "$work/out"
mkdir -p "$work/in" "$work/out"

libs=$(tclsh <<<"source $tech/tech.tcl; puts [join [concat \$libs(SS) \$macro_libs]]")
lib_words=()
for lib in $libs; do lib_words+=(--lib "$lib"); done
param_words=()
for pair in ${params//,/ }; do param_words+=(-G "$pair"); done

# Reference without scan_out, which only the stitched netlist drives
gatesyn ref --top vrd "${lib_words[@]}" "${param_words[@]}" --remove-port scan_out \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${rtl[@]}"

# Netlist copy without scan_out
perl -0pe 's/,\s*scan_out\);/);/; s/^\s*output \[15:0\] scan_out;\n//m; s/^\s*assign scan_out\[\d+\] = [^;]*;\n//mg' \
    "$netlist" > "$work/in/net.v"
cp -r "$(readlink -f "$stages")" "$work/in/stages"

lib_list=$(printf "'%s', " $libs)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'vrd'
verilog_design2_top: 'vrd'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
report_json: 'out/report.json'
log_file: 'out/eqcheck.log'
threads: $threads
budget_wall_s: 3600
JOB

cd "$work"
eqcheck --config job.yaml
