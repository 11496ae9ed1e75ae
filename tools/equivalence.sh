#!/bin/bash
# ============================================================================
#  equivalence.sh    Layout netlist proved against the RTL with eqcheck
# ============================================================================
#
# tools/equivalence.sh WORK NETLIST STAGES TECH_DIR PARAMS THREADS RTL...
#
# STAGES is the folder of synthesize -stages; words.v lies beside it.

set -euo pipefail
work=$1 netlist=$2 stages=$3 tech=$4 params=$5 threads=$6
shift 6
rtl=("$@")
tools=$(dirname "$(readlink -f "$0")")
words=$(dirname "$stages")/words.v

[[ -f $words ]] || { echo "equivalence: no $words; synthesize again" >&2; exit 1; }

# eqcheck refuses paths through links and inputs in its own folder
mkdir -p "$work"
work=$(readlink -f "$work")
rm -rf "$work/in" "$work/out" "$work"/*.yaml
mkdir -p "$work/in" "$work/out/outputs" "$work/out/registers"

libs=$(tclsh <<<"source $tech/tech.tcl; puts [join [concat \$libs(SS) \$macro_libs]]")
lib_words=()
for lib in $libs; do lib_words+=(--lib "$lib"); done
param_words=()
for pair in ${params//,/ }; do param_words+=(-G "$pair"); done

# ----------------------------------------------------------------------------
#  Inputs
# ----------------------------------------------------------------------------

# Reference without scan_out, which only the stitched netlist drives
gatesyn ref --top vrd "${lib_words[@]}" "${param_words[@]}" --remove-port scan_out \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${rtl[@]}"

# scan_out leaves the port list and stays a wire, since the routed netlist
# drives it by buffers and the stitched one by assigns
without_scan_out() {
    perl -0pe 's/,\s*scan_out\);/);/; s/^\s*wire \[15:0\] scan_out;\n//m;
               s/^(\s*)output (\[15:0\]) scan_out;/$1wire $2 scan_out;/m' "$1"
}
without_scan_out "$netlist" > "$work/in/net.v"
without_scan_out "$words" > "$work/in/words.v"
cp -r "$(readlink -f "$stages")" "$work/in/stages"

# The layout adds spare cells that belong to no function: groups of gates
# and scan flops whose every input is held by a tie cell of the group, and a
# spare tie beside each revision bit, all with open outputs. eqcheck passes
# over cells with open outputs, but the paired job finds no partner for the
# spare flops in the golden and counts them unpaired, so both jobs read a
# copy without the spares. A cell comes off that copy only if its name begins with spare_,
# every input is tied by a spare tie cell and no other cell reads its
# outputs. Any other spare_ cell stops the step.
# After a metal ECO, VRD_SPARES_USED lists the spares that its patch bound,
# which stay, the flops under their registers' names (tools/spare_cells.py).
used_words=()
if [[ -n ${VRD_SPARES_USED:-} ]]; then
    [[ -f $VRD_SPARES_USED ]] || { echo "equivalence: no list of used spares $VRD_SPARES_USED" >&2; exit 1; }
    used_words=(--used "$VRD_SPARES_USED")
fi
python3 "$tools/spare_cells.py" "$work/in/net.v" "$work/in/net_spare_free.v" $libs "${used_words[@]}"

# The lockup latches only hand scan bits on, and with scan_en at 0 nothing
# reads them. The golden has nothing to pair them with, so the paired job
# reads each as a wire from D to Q; the free job keeps them.
perl -ne '
    if (/^\s*\w+\s+scan_lockup_\w+\s*\(/ .. /\);\s*$/) {
        $cell .= $_;
        next unless /\);\s*$/;
        my ($d) = $cell =~ /\.D\(([^()]*)\)/;
        my ($q) = $cell =~ /\.Q\(([^()]*)\)/;
        print "  assign $q = $d ;\n";
        $cell = "";
        next;
    }
    print;' "$work/in/net_spare_free.v" > "$work/in/net_paired.v"
latches=$(grep -c 'scan_lockup_\S* *(' "$work/in/net.v" || true)
wires=$(grep -c '^  assign scan_lockup_' "$work/in/net_paired.v" || true)
if [[ $latches != "$wires" ]]; then
    echo "equivalence: $latches lockup latches, $wires read as wires" >&2
    exit 1
fi

# ----------------------------------------------------------------------------
#  Jobs
# ----------------------------------------------------------------------------

lib_list=$(printf "'%s', " $libs)

# job NAME GOLDEN CANDIDATE: what both jobs share
job() {
    cat <<JOB
input_paths:
  - ['$2', 'in/ref.v.boxes']
  - ['$3', 'in/ref.v.boxes']
verilog_design1_top: 'vrd'
verilog_design2_top: 'vrd'
liberty_files: [${lib_list%, }]
golden_x: free
clock: ['clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
report_json: 'out/$1/report.json'
log_file: 'out/$1/eqcheck.log'
threads: $threads
budget_wall_s: 3600
JOB
}

# Outputs and macro pins against the plain reading of the RTL, registers
# free. It reads the copy without the unused spares, where a metal ECO's
# spare flops carry their registers' names.
{ job outputs in/ref.v in/net_spare_free.v; echo "mode: replace"; echo "coarse_cells: true"; } > "$work/outputs.yaml"

# Every register's next state, one to one by name, against the RTL as
# synthesis read it
{ job registers in/words.v in/net_paired.v; echo "registers: paired"; echo "coarse_cells: words"; } > "$work/registers.yaml"

# ----------------------------------------------------------------------------
#  Proofs
# ----------------------------------------------------------------------------

# The paired job runs first: it names the point and the cell of a fault
# within a minute, where the free job can search to the end of its budget.
cd "$work"
for name in registers outputs; do
    echo "== $name"
    code=0
    eqcheck --config $name.yaml || code=$?
    if ! python3 "$tools/equivalence_report.py" out/$name/report.json $code $name; then
        [[ $name == registers ]] && echo "outputs: not run, since the registers job failed"
        exit 1
    fi
done
