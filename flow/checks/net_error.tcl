# ============================================================================
#  net_error.tcl    Nets of the worst extracted paths, estimate and extraction
# ============================================================================
#
# For the run record of a correlation miss. One session with the slow
# corner reads the routed stage twice: first with the global-route estimate
# (the parasitics that the global-route stage timed with), then with the
# stage's extracted parasitics. Each time it writes the worst path to each of
# the worst extracted endpoints as JSON, with every pin's arrival, load and
# net, and the estimate as SPEF beside the extracted one. It writes the
# routed and global-route length of each net on those paths by layer.
# flow/checks/net_error.py joins the two.
#
# VRD_STAGE   routed stage (11_route), whose guides hold the global route
# VRD_ENDS    file of endpoints, one a line
# VRD_OUT     folder for the tables

source [file join [file dirname [info script]] .. scripts common.tcl]
set stage $::env(VRD_STAGE)
set out $::env(VRD_OUT)
file mkdir $out
set ::clock_tree_built 1
load_stage $stage SS

set ends {}
set file [open $::env(VRD_ENDS)]
foreach line [split [string trim [read $file]] \n] {
    set pin [get_pins -quiet $line]
    if {![llength $pin]} { set pin [get_ports -quiet $line] }
    if {![llength $pin]} { error "endpoint $line not found" }
    lappend ends $pin
}
close $file
puts "net error: [llength $ends] endpoints"

proc nets_of_paths {json} {
    set names {}
    foreach {- name} [regexp -all -inline {"net": "([^"]+)"} $json] { dict set names $name 1 }
    return [dict keys $names]
}

proc write_view {name} {
    set json [with_output_to_variable text {
        report_checks -path_delay max -to $::ends -group_path_count [llength $::ends] \
            -endpoint_path_count 1 -format json -fields {capacitance slew net input_pin} -digits 6
    }]
    set json $text
    set file [open $::out/$name.paths.json w]
    puts $file $json
    close $file
    return $json
}

# Global-route estimate, from the guides that the routed stage keeps, with
# the routing rules lifted as the flow estimates, also written as SPEF so
# that both views' capacitance is read alike
set lifted [lift_rules]
estimate_parasitics -global_routing -spef_file $out/estimate.SS.spef
set json [write_view estimate]
set nets [nets_of_paths $json]
report_wire_length -net $nets -global_route -detailed_route -verbose -file $out/lengths.csv

# Extraction of the routed stage, as the extracted table reads it
read_spef $build_dir/spef/$stage.SS.spef
write_view extracted
puts "net error: [llength $nets] nets written"
