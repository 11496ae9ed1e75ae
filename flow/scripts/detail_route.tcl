# ============================================================================
#  detail_route.tcl    Detailed route, filler cells and supply connections
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
load_stage 10_groute {SS FF}

detailed_route -output_drc $build_dir/reports/11_route.drc.rpt -verbose 1

# ----------------------------------------------------------------------------
#  Fill
# ----------------------------------------------------------------------------

# Plain filler cells only: decap cells put in after routing can break the
# spacing to wires already drawn
filler_placement $fill_cells
global_connect
check_placement -verbose

report_wire_length -summary -detailed_route
save_stage 11_route { set lifted [estimate_routes] }
