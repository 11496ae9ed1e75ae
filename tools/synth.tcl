# ============================================================================
#  synth.tcl    Synthesis of vrd at the SS corner
# ============================================================================
#
# gatesyn tools/synth.tcl TECH_DIR SDC OUT_DIR THREADS PARAMS RTL...

lassign $argv tech_dir sdc out threads params
set rtl_files [lrange $argv 5 end]
file mkdir $out/reports $out/stages

source $tech_dir/tech.tcl
set_thread_count $threads

# ----------------------------------------------------------------------------
#  Libraries
# ----------------------------------------------------------------------------

# Cell libraries first, since the first one sets ps and fF
foreach lib $libs(SS) { read_liberty $lib }
foreach lib $macro_libs { read_liberty $lib }
set_dont_use [concat $dont_use $logic_dont_use]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
flow_source $tech_dir/rc.tcl

# ----------------------------------------------------------------------------
#  Design
# ----------------------------------------------------------------------------

set parameter_words {}
foreach {name value} [split $params "=,"] {
    lappend parameter_words -parameter $name=$value
}
read_rtl -top vrd {*}$parameter_words $rtl_files

# The revision byte is built once with its own ports, and each bit gets a
# tie cell of its own, so that a metal change can rewire one bit and the ID
# read still reads all eight nets
set_keep_hierarchy -in_place vrd_revision
set_tie_cells -per_port

# Registers keep their names and polarity for the equivalence check and the
# sign-off rtl check, which can follow neither merged nor inverted flops.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The synthesis target of the flow's settings comes on top of the
# uncertainty, and is taken out again for the slack table, which holds the
# stage's own estimate
source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]
set_dont_use $hold_buffers
set ::stage_margin $setup_target(synth)
read_sdc -read_dir /opt/signoff $sdc

# Constants must not cross the border of the revision byte
set_dont_touch [get_cells u_ring_node.u_revision]

# ----------------------------------------------------------------------------
#  Build
# ----------------------------------------------------------------------------

# words.v is the RTL as read, with the flip-flops of the netlist under their
# names: the golden of the register-paired equivalence job
synthesize -effort high -stages $out/stages -words $out/words.v

report_results                       > $out/reports/results.txt
report_cell_usage                    > $out/reports/cells.txt
report_estimate -path_count 4        > $out/reports/estimate.txt
report_checks -path_count 20         > $out/reports/paths.txt
write_netlist $out/vrd.v
write_register_record $out/reports/registers.tsv

# ----------------------------------------------------------------------------
#  Endpoint slack
# ----------------------------------------------------------------------------

set endpoints [concat [all_registers -data_pins] [all_outputs]]
foreach cell [get_cells -filter "is_macro == true" *] {
    set endpoints [concat $endpoints [get_pins -of_objects $cell -filter "direction == input && is_clock == false"]]
}
# The enables of the integrated clock gates, whose gating checks sign-off
# times too
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
    set endpoints [concat $endpoints [get_pins -of_objects $cell -filter "name == ENA"]]
}
set file [open $out/slack.tsv w]
foreach pin $endpoints {
    set slack [get_property $pin slack_max]
    if {$slack > 1e29} continue
    puts $file "[get_full_name $pin]\t[format %.1f [expr {$slack + $::stage_margin}]]"
}
close $file
