# ============================================================================
#  global_route.tcl    Global route, timing from its estimate, repair
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
load_stage 9_cts {SS FF}
mark_cells

foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# An overflow is an error here, so a route that does not fit stops the build
global_route -congestion_report_file $build_dir/reports/10_groute.congestion.rpt -verbose
estimate_parasitics -global_routing
report_corner_slack "routed" stdout

# ----------------------------------------------------------------------------
#  Spacing of late long nets
# ----------------------------------------------------------------------------

# The estimate takes a neighbour on every second track, but the detailed
# router packs long nets on their neighbours' tracks over the banks and the
# scorer, where their coupling came out up to three times the estimate's.
# The long nets of the latest paths keep the next track free instead. The
# rule spans M2 to M7 alike, because with M2 and M3 left plain the global
# router took them there, where the detailed router did not.
create_ndr -name late_space -spacing $late_net_spacing

proc space_late_nets {} {
    set slacks {}
    foreach pin [setup_endpoints] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && abs($slack) < 1e20} { lappend slacks $slack }
    }
    set slacks [lsort -real $slacks]
    set late_slack [lindex $slacks [expr {min([llength $slacks], $::late_net_ends) - 1}]]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set spaced 0
    set spaced_length 0.0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net getNonDefaultRule] ne "NULL"} continue
        set driver ""
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            if {!$found} continue
            lappend xs $x
            lappend ys $y
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "" || [llength $xs] < 2} continue
        set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                         + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
        if {$span < $::late_net_length} continue
        set slack [get_property [sta::db_to_sta_pin $driver] slack_max]
        if {$slack eq "" || $slack > $late_slack} continue
        assign_ndr -ndr late_space -net [$net getName]
        incr spaced
        set spaced_length [expr {$spaced_length + $span}]
    }
    puts [format "late nets: %d more nets of %.0f um or more at %.1f ps or less, %.0f um between their pins" \
        $spaced $::late_net_length $late_slack $spaced_length]
    return $spaced
}

space_late_nets
global_route -congestion_report_file $build_dir/reports/10_groute.congestion.rpt -verbose
estimate_parasitics -global_routing
report_corner_slack "routed, late nets spaced" stdout

# ----------------------------------------------------------------------------
#  Repair
# ----------------------------------------------------------------------------

add_test_modes
estimate_parasitics -global_routing
global_route -start_incremental
repair_begin
repair_design
repair_end "design"
note_added_cells "design repair"
repair_begin
repair_timing -setup -setup_margin $setup_target(groute) {*}$::env(VRD_REPAIR_OPTIONS)
repair_end "setup, few cells"
note_added_cells "setup repair"

# What the first repair leaves under the target is resized
repair_begin
repair_timing -setup -setup_margin $setup_target(groute) {*}$::env(VRD_ROUTE_REPAIR_OPTIONS)
repair_end "setup, sizing"
note_added_cells "setup repair"
repair_begin
repair_hold $hold_target(groute) $setup_target(groute)
repair_end "hold"
note_added_cells "hold repair"
detailed_placement

# The repairs' new nets, and the nets that they made late, get the rule
# before the routes are brought up to date. Those that no repair touched
# keep their routes, since routing the whole block again moved long nets
# onto M3 with detours that the detailed router did not take.
estimate_parasitics -global_routing
space_late_nets
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
report_wire_length -summary -global_route
save_stage 10_groute
