# ============================================================================
#  slow_ring_branch.tcl    A deliberate test bug, a late ring clock branch
# ============================================================================

# Every buffer behind the ring clock mux is swapped for the kit's slowest
# hold buffer, which has the same pins. In scan capture the ring registers
# are then clocked late against the core registers that feed them, and
# the capture-mode timing check must find hold failing on that crossing.
# The tree may split the ring domain over several buffers at the mux, so
# all of them are swapped.

source [file join [file dirname [info script]] .. .. flow scripts common.tcl]
read_views
read_db $build_dir/final/vrd.odb
set block [ord::get_db_block]

set mux [$block findInst u_ring_clock_mux.u_mux]
if {$mux eq "NULL"} { error "no ring clock mux" }
set roots {}
foreach iterm [[[$mux findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} { lappend roots [$iterm getInst] }
}
if {![llength $roots]} { error "no buffer behind the ring clock mux" }

set slow [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]
foreach root $roots {
    set was [[$root getMaster] getName]
    $root swapMaster $slow
    puts "fault: [$root getName] ($was) swapped for [$slow getName]"
}
write_db $build_dir/final/vrd.odb
