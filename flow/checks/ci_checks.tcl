# ============================================================================
#  ci_checks.tcl    Constraint, macro and supply checks on a placed stage
# ============================================================================

source [file join [file dirname [file dirname [file normalize [info script]]]] scripts common.tcl]
set stage $::env(VRD_STAGE)
set mode [file rootname [file tail $sdc_file]]
set failures 0
file mkdir $build_dir/reports
set report [open $build_dir/reports/ci_checks.$mode.txt w]

proc verdict {name faults detail} {
    set word [expr {$faults ? "FAIL" : "PASS"}]
    puts $::report [format "%-4s %-22s %s" $word $name $detail]
    puts [format "%-4s %-22s %s" $word $name $detail]
    if {$faults} { incr ::failures }
}

read_views
read_db $build_dir/$stage.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
#  Constraints that match nothing
# ----------------------------------------------------------------------------

# Each query of the constraints is watched while they are read. A design
# limit on [current_design] makes the reader try the design's name as a
# clock and a port first, which is no query of the constraints.
set empty_queries {}
set design_name [$block getName]
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query watched_$query
    proc $query {args} [format {
        set found [watched_%1$s {*}$args]
        if {![llength $found] && [lindex $args end] ne $::design_name} { lappend ::empty_queries "%1$s $args" }
        return $found
    } $query]
}
read_sdc $sdc_file
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query {}
    rename watched_$query $query
}
verdict sdc_matches [llength $empty_queries] "$mode: [llength $empty_queries] queries match nothing [lrange $empty_queries 0 4]"

# The sign-off modes hold pins constant by case analysis, so only the flow's
# own constraints are held to the remaining checks
if {$mode ne "flow"} {
    close $report
    if {$failures} { exit 1 }
    exit 0
}

set_wire_values
set_layers
estimate_parasitics -placement

# ----------------------------------------------------------------------------
#  Unconstrained endpoints
# ----------------------------------------------------------------------------

set endpoints [concat [all_registers -data_pins] [all_outputs]]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [sta::db_to_sta_pin $iterm]
        if {![get_property $pin is_register_clock]} { lappend endpoints $pin }
    }
}

# Pins held by a tie cell carry a constant and have nothing to time
proc tied {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} { return 0 }
    set net [$iterm getNet]
    if {$net eq "NULL"} { return 1 }
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}

set unconstrained {}
foreach pin [lsort -unique $endpoints] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && abs($slack) < 1e20} continue
    if {[get_property $pin is_port] == 0 && [tied $pin]} continue
    lappend unconstrained [get_full_name $pin]
}
verdict unconstrained [llength $unconstrained] "[llength $unconstrained] of [llength $endpoints] endpoints [lrange $unconstrained 0 4]"

# ----------------------------------------------------------------------------
#  Macro placement
# ----------------------------------------------------------------------------

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set grid [expr {[[ord::get_db_tech] getManufacturingGrid]}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set faults {}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "$name not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "$name outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$grid > 0 && ($x % $grid || $y % $grid)} { lappend faults "$name off the manufacturing grid" }
    foreach other $macros {
        if {$other eq $inst} continue
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            lappend faults "$name overlaps [$other getName]"
        }
    }
}
verdict macro_placement [llength $faults] "[llength $macros] macros [lrange $faults 0 4]"

# ----------------------------------------------------------------------------
#  Supplies
# ----------------------------------------------------------------------------

set faults {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}]} {
            lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
# Cells are not legal yet, so the grid is judged as at the floorplan and the
# cells by their supply pins' nets
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} { lappend faults "$net grid: $message" }
}
verdict supplies [llength $faults] "[lrange $faults 0 4]"

close $report
if {$failures} { exit 1 }
