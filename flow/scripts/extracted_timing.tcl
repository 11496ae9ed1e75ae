# ============================================================================
#  extracted_timing.tcl    Setup and hold of a routed stage on its SPEF
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
set stage $::env(VRD_STAGE)
set table $::env(VRD_TABLE)
set ::clock_tree_built 1
load_stage $stage {SS FF}
add_test_modes

read_parasitics $stage

# Every driver with a load must carry extracted values. Unconnected outputs
# and drivers of one-pin nets, such as unused carry outputs and spare ties,
# have no wire to extract.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing {}
foreach line [split $annotation \n] {
    set pin [get_pins -quiet [string trim $line]]
    if {[llength $pin] != 1} continue
    set sta_net [get_nets -quiet -of_objects $pin]
    if {$sta_net eq "NULL" || ![llength $sta_net]} continue
    set net [sta::sta_to_db_net $sta_net]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend missing [get_full_name $pin] }
}
puts "extracted timing: [llength $missing] loaded drivers without parasitics [lrange $missing 0 4]"

write_slack $table
file mkdir $build_dir/reports
report_checks -path_delay max -scenes SS -group_path_count 5 > $build_dir/reports/$table.paths.txt
report_checks -path_delay min -scenes FF -group_path_count 5 > $build_dir/reports/$table.hold.txt
set file [open $build_dir/reports/$table.tns.txt w]
report_corner_slack $table $file
close $file
if {[llength $missing]} { error "[llength $missing] loaded drivers lack extracted parasitics" }
