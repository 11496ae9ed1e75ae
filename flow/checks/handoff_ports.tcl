# ============================================================================
#  handoff_ports.tcl    Port timing of the block, flat or by its view
# ============================================================================

# Run in sta by handoff_check.py, which names the session's files in a
# settings file
source $::env(VRD_CHECK_SESSION)
sta::set_thread_count $threads
if {[info exists delays]} { source $delays }

# ----------------------------------------------------------------------------
#  Design
# ----------------------------------------------------------------------------

# The routed netlist with its parasitics, or the Liberty view of the block
# in a wrapper with the same ports
if {$view eq ""} {
    foreach lib $libs { read_liberty $lib }
    read_verilog $netlist
    link_design vrd
    puts "@@ begin read_spef"
    read_spef $spef
    puts "@@ end read_spef"
} else {
    puts "@@ begin read_liberty"
    read_liberty $view
    puts "@@ end read_liberty"
    read_verilog $wrapper
    link_design vrd_top
}

# Drivers without parasitics, each with the number of other pins on its
# net, or -1 for an output pin on no net at all (the spare cells' outputs)
if {$view eq ""} {
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set file [open $out.unannotated.tsv w]
    foreach line [split $annotation \n] {
        set pin [get_pins -quiet [string trim $line]]
        if {[llength $pin] != 1} continue
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} {
            set others -1
        } else {
            set others [expr {[llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
        }
        puts $file "[get_full_name $pin]\t$others"
    }
    close $file
} else {
    set file [open $out.pins.tsv w]
    foreach pin [get_lib_pins [file rootname [file tail $view]]/vrd/*] {
        puts $file "[get_name $pin]\t[get_property $pin direction]"
    }
    close $file
}

puts "@@ begin read_sdc"
read_sdc $sdc
puts "@@ end read_sdc"

# ----------------------------------------------------------------------------
#  Port figures
# ----------------------------------------------------------------------------

# Setup and hold slack and the latest and earliest arrival of every port,
# at each input slew of the list. The view's inputs arrive when the block's
# did at that slew.
set properties {slack_max slack_min arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall}
set file [open $out.ports.tsv w]
foreach slew $slews {
    set_input_transition $slew [all_inputs]
    if {[info exists port_delays($slew)]} { source $port_delays($slew) }
    foreach port [get_ports *] {
        set pin [sta::get_port_pin $port]
        set line [list $slew [get_full_name $port] [get_property $port direction]]
        foreach property $properties { lappend line [get_property $pin $property] }
        puts $file [join $line \t]
    }
}
close $file
puts "@@ done"
