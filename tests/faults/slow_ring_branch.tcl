# ============================================================================
#  slow_ring_branch.tcl    A deliberate test bug, a late ring clock branch
# ============================================================================

# The buffer behind the ring clock mux is swapped for the kit's slowest
# hold buffer, which has the same pins. In scan capture the ring registers
# are then clocked late against the core registers that feed them, and
# the capture-mode timing check must find hold failing on that crossing.

source [file join [file dirname [info script]] .. .. flow scripts common.tcl]
read_views
read_db $build_dir/final/vrd.odb
set block [ord::get_db_block]

set mux [$block findInst u_ring_clock_mux.u_mux]
if {$mux eq "NULL"} { error "no ring clock mux" }
set root ""
foreach iterm [[[$mux findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} { set root [$iterm getInst] }
}
if {$root eq ""} { error "no buffer behind the ring clock mux" }

set slow [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]
set was [[$root getMaster] getName]
$root swapMaster $slow
write_db $build_dir/final/vrd.odb
puts "fault: [$root getName] ($was) swapped for [$slow getName]"
