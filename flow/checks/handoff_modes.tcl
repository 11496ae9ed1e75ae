# ============================================================================
#  handoff_modes.tcl    One mode's constraints read on the routed netlist
# ============================================================================

# Run by handoff_check.py, in sta or openroad, which names the session's
# files in a settings file
source $::env(VRD_CHECK_SESSION)
sta::set_thread_count $threads

# The LEFs tell the constraints which cells are macros, which openroad
# leaves out of the mean clock arrival as sign-off does
foreach lef $lefs { read_lef $lef }
foreach lib $libs { read_liberty $lib }
read_verilog $netlist
link_design vrd
read_spef $spef

# Each object query of the constraints is watched while they are read
set empty_queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query watched_$query
    proc $query {args} [format {
        set found [watched_%1$s {*}$args]
        if {![llength $found]} { lappend ::empty_queries "%1$s $args" }
        return $found
    } $query]
}

# The project's own constraints measure the clock arrivals as they are read,
# which needs the built tree
set ::clock_tree_built 1
puts "@@ begin read_sdc"
read_sdc $sdc
puts "@@ end read_sdc"

foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query {}
    rename watched_$query $query
}
set file [open $out.queries.txt w]
foreach query $empty_queries { puts $file $query }
close $file

# The constraints as the timer holds them, and every endpoint's setup and
# hold slack
write_sdc $out.written.sdc
set file [open $out.endpoints.tsv w]
foreach pin [sta::endpoints] {
    puts $file "[get_full_name $pin]\t[get_property $pin slack_max]\t[get_property $pin slack_min]"
}
close $file
puts "@@ done"
