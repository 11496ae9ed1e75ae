# ============================================================================
#  check_targets.tcl    Placed design held to floorplan and scan targets
# ============================================================================

source [file join [file dirname [file dirname [file normalize [info script]]]] scripts common.tcl]
set stage $::env(VRD_STAGE)
set failures 0
file mkdir $build_dir/reports
set report [open $build_dir/reports/targets.txt w]

proc verdict {name faults detail} {
    set word [expr {$faults ? "FAIL" : "PASS"}]
    puts $::report [format "%-4s %-18s %s" $word $name $detail]
    puts [format "%-4s %-18s %s" $word $name $detail]
    if {$faults} { incr ::failures }
}

read_views
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }

proc area_of {inst} {
    set master [$inst getMaster]
    expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}
}

# ----------------------------------------------------------------------------
#  Outline
# ----------------------------------------------------------------------------

read_db $build_dir/$stage.odb
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set aspect [expr {($core_x1 - $core_x0) / ($core_y1 - $core_y0)}]

# The floorplan stage records the synthesized areas it sized the core from
source $build_dir/reports/2_floorplan.outline.tcl
set start [expr {($outline_cells + $outline_macros + $outline_taps) / $core_area}]
verdict outline [expr {abs($aspect - $core_aspect) > 0.01 || abs($start - $core_utilization) > 0.01}] \
    [format "core %.1f x %.1f um, aspect %.3f, starting utilization %.1f%%" \
        [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $aspect [expr {100 * $start}]]

# ----------------------------------------------------------------------------
#  Placed stage
# ----------------------------------------------------------------------------

set used 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set used [expr {$used + [area_of $inst]}]
    if {[[$inst getMaster] isBlock]} { lappend macros $inst } else { lappend cells $inst }
}
set placed [expr {$used / $core_area}]
verdict utilization [expr {$placed > 0.70}] [format "%.1f%% of the core with taps, scan and repair" [expr {100 * $placed}]]

# ----------------------------------------------------------------------------
#  Macros
# ----------------------------------------------------------------------------

# Edge of a placed macro that every signal pin touches, or none
proc pin_face {inst} {
    set box [$inst getBBox]
    set faces {east north west south}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        set touched {}
        if {[$pin xMax] == [$box xMax]} { lappend touched east }
        if {[$pin yMax] == [$box yMax]} { lappend touched north }
        if {[$pin xMin] == [$box xMin]} { lappend touched west }
        if {[$pin yMin] == [$box yMin]} { lappend touched south }
        set faces [lmap face $faces { if {$face ni $touched} continue; set face }]
    }
    if {[llength $faces] != 1} { return none }
    return [lindex $faces 0]
}

proc macro_box {pattern} {
    foreach inst $::macros {
        if {[regexp $pattern [string map {\\ ""} [$inst getName]]]} {
            set box [$inst getBBox]
            return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [pin_face $inst]]
        }
    }
    error "no macro matches $pattern"
}

set faults {}
set tolerance 0.3
foreach side {west east} {
    for {set k 0} {$k < 4} {incr k} {
        lassign [macro_box "^u_bank_$side\\..*u_bank\\\[$k\\\]\\..*u_macro\$"] x0 y0 x1 y1 bank_face($side,$k)
        set box($side,$k) [list $x0 $y0 $x1 $y1]
    }
    # Upper banks flush with the north edge, lower banks right below
    foreach k {0 1} {
        if {abs([lindex $box($side,$k) 3] - $core_y1) > $tolerance} { lappend faults "$side bank $k not flush north" }
        if {abs([lindex $box($side,[expr {$k + 2}]) 3] - [lindex $box($side,$k) 1]) > $tolerance} { lappend faults "$side bank [expr {$k + 2}] not under bank $k" }
    }
}
# Pins of every bank face the channel of its side
foreach side {west east} toward {{east west} {west east}} {
    for {set k 0} {$k < 4} {incr k} {
        set wanted [lindex $toward [expr {$k % 2}]]
        if {$bank_face($side,$k) ne $wanted} { lappend faults "$side bank $k pins face $bank_face($side,$k), not $wanted" }
    }
}
if {abs([lindex $box(west,0) 0] - $core_x0) > $tolerance} { lappend faults "west outer column not at the west edge" }
if {abs([lindex $box(east,0) 2] - $core_x1) > $tolerance} { lappend faults "east outer column not at the east edge" }
set west_channel [expr {[lindex $box(west,1) 0] - [lindex $box(west,0) 2]}]
set east_channel [expr {[lindex $box(east,0) 0] - [lindex $box(east,1) 2]}]
foreach channel [list $west_channel $east_channel] {
    if {abs($channel - $bank_channel) > 0.5} { lappend faults [format "channel of %.2f um" $channel] }
}

set centre [expr {($core_x0 + $core_x1) / 2}]
lassign [macro_box {^u_bitmap_in\..*u_buffer\..*u_macro$}] x0 y0 x1 y1 face
if {abs(($x0 + $x1) / 2 - $centre) > 10.0 || abs($y1 - $core_y1) > $tolerance} { lappend faults "bitmap buffer not at the north centre" }
if {$face ne "west"} { lappend faults "bitmap buffer pins face $face" }
lassign [macro_box {^u_video_map\..*u_map\..*u_macro$}] x0 y0 x1 y1 face
if {abs(($x0 + $x1) / 2 - $centre) > 10.0 || ($y0 + $y1) / 2 > ($core_y0 + $core_y1) / 2} { lappend faults "video map not in the centre south" }
if {$face ne "west"} { lappend faults "video map pins face $face" }
verdict macros [llength $faults] [format "channels %.2f and %.2f um %s" $west_channel $east_channel [lrange $faults 0 4]]

# No cell stands within the halo of a macro
set faults {}
set halo [expr {$macro_halo - 0.01}]
foreach inst $macros {
    set macro_box [$inst getBBox]
    set x0 [expr {[um [$macro_box xMin]] - $halo}]
    set y0 [expr {[um [$macro_box yMin]] - $halo}]
    set x1 [expr {[um [$macro_box xMax]] + $halo}]
    set y1 [expr {[um [$macro_box yMax]] + $halo}]
    foreach cell $cells {
        set cbox [$cell getBBox]
        if {[um [$cbox xMin]] < $x1 && [um [$cbox xMax]] > $x0 && [um [$cbox yMin]] < $y1 && [um [$cbox yMax]] > $y0} {
            lappend faults "[$cell getName] near [$inst getName]"
        }
    }
}
verdict keep_outs [llength $faults] "[llength $faults] cells inside a macro halo [lrange $faults 0 2]"

# ----------------------------------------------------------------------------
#  Pins
# ----------------------------------------------------------------------------

set die [$block getDieArea]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
set faults {}
set layers {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            set x [expr {([um [$shape xMin]] + [um [$shape xMax]]) / 2}]
            set y [expr {([um [$shape yMin]] + [um [$shape yMax]]) / 2}]
            set layer [[$shape getTechLayer] getName]
            dict set layers $name $layer
            set south [expr {$y < 0.5}]
            set north [expr {$y > $die_y1 - 0.5}]
            set east [expr {$x > $die_x1 - 0.5}]
            if {$name in {VDD VSS}} {
                if {$layer ne "M9"} { lappend faults "$name on $layer" }
            } elseif {$name in {clk rst_n}} {
                if {!$south || $x > $core_x0 + 20.0} { lappend faults "$name not at the southwest corner" }
            } elseif {[string match bitmap_* $name]} {
                if {!$north || abs($x - $centre) > $bitmap_pin_span / 2 + 1.0} { lappend faults "$name not over the north centre" }
            } elseif {[string match desc_* $name]} {
                if {!$east || $y > $core_y0 + $south_strip} { lappend faults "$name not east in the south strip" }
            } elseif {[regexp {^(ring_|scan_|test_mode)} $name]} {
                if {!$south} { lappend faults "$name not on the south edge" }
            }
            if {$name ni {VDD VSS} && $layer ni {M4 M5 M6 M7}} { lappend faults "$name on $layer" }
        }
    }
}
foreach supply {VDD VSS} { if {![dict exists $layers $supply]} { lappend faults "$supply has no pin" } }
verdict pins [llength $faults] "[dict size $layers] ports [lrange $faults 0 4]"

# ----------------------------------------------------------------------------
#  Scan chains
# ----------------------------------------------------------------------------

# Each chain is followed from its head through scan inputs and lockup
# latches. Repair may have put buffers or inverters on the way.
proc next_scan_load {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {$pin eq "SI" && [string match SDF* $master]} { return [list $inst QN] }
        if {$pin eq "D" && [string match DLL* $master]} { return [list $inst Q] }
        if {[regexp {^(BUF|INV|HB)} $master]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                set found [next_scan_load $output]
                if {[llength $found]} { return $found }
            }
        }
    }
    return {}
}

proc reaches_port {net bterm} {
    if {[$bterm getNet] eq $net} { return 1 }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL" && [reaches_port $output $bterm]} { return 1 }
        }
    }
    return 0
}

set faults {}
set lengths {}
set seen 0
set scan_flops 0
# Spare flops stand in no chain
foreach inst $cells {
    if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} { incr scan_flops }
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set lockups 0
    set clocks {}
    while {$net ne "NULL"} {
        set next [next_scan_load $net]
        if {![llength $next]} break
        lassign $next inst output
        if {[string match DLL* [[$inst getMaster] getName]]} { incr lockups } else { incr length }
        set net [[$inst findITerm $output] getNet]
        if {$length > $scan_flops + 1} { lappend faults "chain $chain loops"; break }
    }
    set tail_port [$block findBTerm "scan_out\[$chain\]"]
    if {$net eq "NULL" || ![reaches_port $net $tail_port]} { lappend faults "chain $chain does not end at scan_out\[$chain\]" }
    lappend lengths $length
    incr seen $length
}
if {$seen != $scan_flops} { lappend faults "chains hold $seen of $scan_flops scan flops" }
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest > $shortest * (1 + $scan_balance)} { lappend faults "lengths $shortest to $longest" }
verdict scan_chains [llength $faults] "$scan_chains chains of $shortest to $longest flops [lrange $faults 0 4]"

# ----------------------------------------------------------------------------
#  Layers
# ----------------------------------------------------------------------------

set faults {}
set order {M1 M2 M3 M4 M5 M6 M7 M8 M9}
foreach layer $signal_layers { if {[lsearch $order $layer] > 6} { lappend faults "signal layer $layer" } }
foreach layer $clock_layers { if {[lsearch $order $layer] > 6} { lappend faults "clock layer $layer" } }
if {$grid_layers ne {M8 M9}} { lappend faults "grid layers $grid_layers" }
foreach net {VDD VSS} {
    set top ""
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            set name [[$wire getTechLayer] getName]
            if {[lsearch $order $name] > [lsearch $order $top]} { set top $name }
        }
    }
    if {$top ne "M9"} { lappend faults "$net grid tops out at $top" }
}
verdict layers [llength $faults] "signals [join $signal_layers -], clocks [join $clock_layers -], grid to M9 [lrange $faults 0 4]"

close $report
if {$failures} { exit 1 }
