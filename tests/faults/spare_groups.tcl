# ============================================================================
#  spare_groups.tcl    A deliberate test bug, spares and revision broken
# ============================================================================

# A copy of the tree stage loses every group of the east bank channel, the
# read logic of revision bit 1 is moved onto bit 0's tie net, and a group's
# tie net takes the name of its tie cell. The floorplan check must fail on
# all three: a region without groups, a bit that shares a tie, and a net
# named as an instance.

source [file join [file dirname [info script]] .. .. flow scripts common.tcl]
source [file join $flow_dir scripts spares.tcl]
read_views
read_db $build_dir/9_cts.odb
set block [ord::get_db_block]

set removed 0
foreach net [$block getNets] {
    if {[string match spare_east_*_low [$net getName]]} { $net setDoNotTouch 0 }
}
foreach inst [$block getInsts] {
    if {![string match spare_east_* [$inst getName]]} continue
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
}
foreach net [$block getNets] {
    if {[string match spare_east_*_low [$net getName]]} { odb::dbNet_destroy $net }
}

set ties [revision_ties]
set bit_0 [lindex [lsearch -index 0 -inline $ties 0] 2]
set bit_1 [lindex [lsearch -index 0 -inline $ties 1] 2]
$bit_0 setDoNotTouch 0
$bit_1 setDoNotTouch 0
set moved 0
foreach iterm [$bit_1 getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $bit_0
    incr moved
}
$bit_0 setDoNotTouch 1
$bit_1 setDoNotTouch 1

# The tie net of the first west group takes its tie cell's name
set renamed [$block findNet spare_west_0_low]
$renamed rename spare_west_0_tie

write_db $::env(VRD_FAULT_ODB)
puts "fault: $removed spare cells of the east channel removed, $moved loads of revision bit 1 moved to [$bit_0 getName], spare_west_0_low renamed spare_west_0_tie"
