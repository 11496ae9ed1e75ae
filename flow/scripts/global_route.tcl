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
repair_timing -setup -setup_margin [expr {$setup_margin(groute) + $setup_goal}] {*}$::env(VRD_REPAIR_OPTIONS)
repair_end "setup, few cells"
note_added_cells "setup repair"

# What the first repair leaves under the target is resized
repair_begin
repair_timing -setup -setup_margin [expr {$setup_margin(groute) + $setup_goal}] {*}$::env(VRD_ROUTE_REPAIR_OPTIONS)
repair_end "setup, sizing"
note_added_cells "setup repair"
repair_begin
repair_hold $hold_margin(groute) $setup_margin(groute)
repair_end "hold"
note_added_cells "hold repair"
detailed_placement
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
report_wire_length -summary -global_route
save_stage 10_groute
