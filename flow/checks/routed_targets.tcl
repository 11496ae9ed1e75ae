# ============================================================================
#  routed_targets.tcl    Routed block held to Vt, clock and area targets
# ============================================================================

source [file join [file dirname [file dirname [file normalize [info script]]]] scripts common.tcl]
set stage $::env(VRD_STAGE)
set spef  $::env(VRD_SPEF)
set failures 0
file mkdir $build_dir/reports
set report [open $build_dir/reports/routed_targets.txt w]

proc verdict {name faults detail} {
    set word [expr {$faults ? "FAIL" : "PASS"}]
    puts $::report [format "%-4s %-18s %s" $word $name $detail]
    puts [format "%-4s %-18s %s" $word $name $detail]
    if {$faults} { incr ::failures }
}

set ::clock_tree_built 1
load_stage $stage
read_spef $spef
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
#  Vt mix
# ----------------------------------------------------------------------------

# Fill, taps and end caps carry no logic and are left out of the count
set counts {R 0 L 0 SL 0}
set physical 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_ANTENNACELL}} {
        incr physical
        continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
        error "cell [$master getName] has no known threshold flavour"
    }
    dict incr counts $flavour
}
set logic [tcl::mathop::+ {*}[dict values $counts]]
set slvt_share [expr {100.0 * [dict get $counts SL] / max($logic, 1)}]
verdict vt_mix [expr {$logic == 0 || $slvt_share > $slvt_limit}] \
    [format "SLVT %.1f%% of %d logic cells (limit %.0f%%), LVT %.1f%%, RVT %.1f%%, %d fill and tap cells left out" \
        $slvt_share $logic $slvt_limit \
        [expr {100.0 * [dict get $counts L] / max($logic, 1)}] \
        [expr {100.0 * [dict get $counts R] / max($logic, 1)}] $physical]

# ----------------------------------------------------------------------------
#  Clock insertion and skew at SS, on extracted parasitics
# ----------------------------------------------------------------------------

proc clock_arrivals {clock macros} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set is_macro [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]
        if {$is_macro != $macros} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq ""} { error "no clock arrival at [get_full_name $pin]" }
        lappend arrivals $arrival
    }
    return $arrivals
}

set arrivals [clock_arrivals [get_clocks clk] 0]
set least [tcl::mathfunc::min {*}$arrivals]
set most [tcl::mathfunc::max {*}$arrivals]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
verdict clock_insertion [expr {$most > $clock_insertion}] \
    [format "clk at %d registers: mean %.1f ps, max %.1f ps (limit %d)" [llength $arrivals] $mean $most $clock_insertion]
verdict clock_skew [expr {$most - $least > $clock_max_skew}] \
    [format "clk spread %.1f ps over the registers (limit %d)" [expr {$most - $least}] $clock_max_skew]

set macro_arrivals [clock_arrivals [get_clocks clk] 1]
puts $report [format "     macro clock pins: %d, from %.1f to %.1f ps" [llength $macro_arrivals] \
    [tcl::mathfunc::min {*}$macro_arrivals] [tcl::mathfunc::max {*}$macro_arrivals]]

close $report
if {$failures} { error "$failures routed targets missed" }
