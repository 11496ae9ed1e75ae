# ============================================================================
#  turned_bank.tcl    A deliberate test bug, one bank turned round
# ============================================================================

# The inner west bank is mirrored in place on the placed database, so that
# its pins face the centre instead of the west channel. The floorplan and
# scan target check must fail on it.

source [file join [file dirname [info script]] .. .. flow scripts common.tcl]
read_views
read_db $build_dir/8_detail_place.odb

set block [ord::get_db_block]
set bank [$block findInst {u_bank_west.u_bank\[1\].u_macro}]
if {$bank eq "NULL"} { error "no inner west bank" }
set box [$bank getBBox]
set x [$box xMin]
set y [$box yMin]
set turned [dict get {R0 MY MY R0} [$bank getOrient]]
set status [$bank getPlacementStatus]
$bank setPlacementStatus PLACED
$bank setOrient $turned
$bank setLocation $x $y
$bank setPlacementStatus $status

set box [$bank getBBox]
if {[$box xMin] != $x || [$box yMin] != $y} { error "the turned bank moved" }
write_db $build_dir/8_detail_place.odb
puts "fault: [$bank getName] turned to $turned in place"
