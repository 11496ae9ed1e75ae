# ============================================================================
#  detail_place.tcl    Legal placement, setup repair and placement checks
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
load_stage 7_scan_stitch
mark_cells

# ----------------------------------------------------------------------------
#  Port buffers
# ----------------------------------------------------------------------------

# Every switching port gets a buffer of its own, scan ports included, so
# this follows the stitching. Each buffer starts on its pin and is legalized
# beside it. Clock ports are left to the tree.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Inputs that buffer_ports passes by, such as those under case analysis,
# get one by insert_buffer
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc port_is_buffered {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 1} { return 0 }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} { return 0 }
    regexp {^(BUF|HB)} [[[[lindex $iterms 0] getInst] getMaster] getName]
}
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set added 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || $name in $clock_ports} continue
    if {[$bterm getIoType] ne "INPUT" || [port_is_buffered $bterm]} continue
    set box [$bterm getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    insert_buffer -net [get_nets -of_objects [get_ports $name]] -buffer_cell $port_buffer \
        -location $location -buffer_name port_buffer -net_name port_net
    incr added
}
set unbuffered {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || $name in $clock_ports} continue
    if {![port_is_buffered $bterm]} { lappend unbuffered $name }
}
note_added_cells "port buffers"
puts "port buffers: $added added by insert_buffer, [llength $unbuffered] ports left unbuffered [lrange $unbuffered 0 4]"

# ----------------------------------------------------------------------------
#  Legal placement and setup repair
# ----------------------------------------------------------------------------

detailed_placement
estimate_parasitics -placement
repair_begin
repair_timing -setup -setup_margin $setup_target(detail_place) {*}$::env(VRD_PLACED_REPAIR_OPTIONS)
repair_end "setup, sizing"
note_added_cells "setup repair"
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
save_stage 8_detail_place
