# ============================================================================
#  uneven_chains.tcl    A deliberate test bug, chains left unbalanced
# ============================================================================

# Fifteen flops from the middle of chain 0 are spliced into the middle of
# chain 1 on the placed database, by three scan input pins moved to other
# nets. Every flop stays on a chain that ends at its port, so the scan
# balance alone must fail the floorplan and scan target check.

source [file join [file dirname [info script]] .. .. flow scripts common.tcl]
read_views
read_db $build_dir/8_detail_place.odb
set moved 15

# Scan flops of a chain in order, through buffers and lockup latches
proc next_flop {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" && [string match SDF* $master]} { return $inst }
        set output [expr {[string match DLL* $master] ? "Q" : ([regexp {^(BUF|INV|HB)} $master] ? "Y" : "")}]
        if {$output eq "" || [[$inst findITerm $output] getNet] eq "NULL"} continue
        set found [next_flop [[$inst findITerm $output] getNet]]
        if {$found ne ""} { return $found }
    }
    return ""
}

proc chain_flops {chain} {
    set flops {}
    set flop [next_flop [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]]
    while {$flop ne ""} {
        lappend flops $flop
        set flop [next_flop [[$flop findITerm QN] getNet]]
    }
    return $flops
}

# Only links that run straight from QN to SI are moved
proc straight {chain position} {
    set from [lindex $chain [expr {$position - 1}]]
    set to [lindex $chain $position]
    expr {[[$to findITerm SI] getNet] eq [[$from findITerm QN] getNet]}
}

set first [chain_flops 0]
set second [chain_flops 1]
if {[llength $first] < 4 * $moved || [llength $second] < 4 * $moved} { error "chains too short to splice" }
set start [expr {[llength $first] / 2}]
while {![straight $first $start] || ![straight $first [expr {$start + $moved}]]} { incr start }
set at [expr {[llength $second] / 2}]
while {![straight $second $at]} { incr at }

set before_segment [lindex $first [expr {$start - 1}]]
set segment_head [lindex $first $start]
set segment_tail [lindex $first [expr {$start + $moved - 1}]]
set after_segment [lindex $first [expr {$start + $moved}]]
set before_insert [lindex $second [expr {$at - 1}]]
set after_insert [lindex $second $at]

# Chain 0 closes over the gap, and the segment goes in between two flops
# of chain 1
foreach {flop from} [list $after_segment $before_segment $segment_head $before_insert $after_insert $segment_tail] {
    set pin [$flop findITerm SI]
    $pin disconnect
    $pin connect [[$from findITerm QN] getNet]
}

write_db $build_dir/8_detail_place.odb
puts "fault: $moved flops from chain 0 at position $start spliced into chain 1 at position $at"
