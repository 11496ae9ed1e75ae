# ============================================================================
#  spares.tcl    Spare cell groups and revision ties by region
# ============================================================================

# Group contents, row by row: function name and master. Every input of a
# group, the flops' clock, scan enable and scan input included, is tied low
# by the group's own tie cell, and every output is left open.
set spare_rows {
    {flop_0 SDFHx1_ASAP7_75t_R flop_1 SDFHx1_ASAP7_75t_R tie TIELOx1_ASAP7_75t_R}
    {nand2_0 NAND2xp5_ASAP7_75t_R nand2_1 NAND2xp5_ASAP7_75t_R nor2_0 NOR2xp67_ASAP7_75t_R
     nor2_1 NOR2xp67_ASAP7_75t_R inv_0 INVxp67_ASAP7_75t_R inv_1 INVxp67_ASAP7_75t_R
     aoi22 AOI22xp5_ASAP7_75t_R oai22 OAI22xp5_ASAP7_75t_R ao22 AO22x1_ASAP7_75t_R
     xor2 XOR2xp5_ASAP7_75t_R buf BUFx4_ASAP7_75t_R}
}

proc um {value} { expr {$value / double($::spare_dbu)} }
proc dbu {value} { expr {int(round($value * $::spare_dbu))} }

# ----------------------------------------------------------------------------
#  Floorplan geometry
# ----------------------------------------------------------------------------

# Core, macro boxes with their halos, bank channels, south strip and centre,
# all in um
proc spare_geometry {} {
    set block [ord::get_db_block]
    set ::spare_dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set ::core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
    lassign $::core_box x0 y0 x1 y1

    set ::macro_boxes {}
    set west {}
    set east {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set box [list [expr {[um [$box xMin]] - $::macro_halo}] [expr {[um [$box yMin]] - $::macro_halo}] \
                      [expr {[um [$box xMax]] + $::macro_halo}] [expr {[um [$box yMax]] + $::macro_halo}]]
        lappend ::macro_boxes $box
        if {[string match u_bank_west* [$inst getName]]} { lappend west $box }
        if {[string match u_bank_east* [$inst getName]]} { lappend east $box }
    }
    if {[llength $west] != 4 || [llength $east] != 4} { error "spares: bank macros not found" }

    # Channel of each side between its outer and inner bank column
    set west_x [lsort -real -unique [lmap box $west { lindex $box 0 }]]
    set east_x [lsort -real -unique [lmap box $east { lindex $box 0 }]]
    set strip_top [expr {$y0 + $::south_strip}]
    set ::spare_regions [dict create]
    foreach side {west east} columns [list $west_x $east_x] boxes [list $west $east] {
        set left [lindex $columns 0]
        set right [lindex $columns end]
        set channel_x0 [tcl::mathfunc::max {*}[lmap box $boxes { if {[lindex $box 0] != $left} continue; lindex $box 2 }]]
        set channel_x1 $right
        dict set ::spare_regions $side [list $channel_x0 $strip_top $channel_x1 $y1]
    }
    dict set ::spare_regions strip [list $x0 $y0 $x1 $strip_top]
    set centre_x0 [tcl::mathfunc::max {*}[lmap box $west { lindex $box 2 }]]
    set centre_x1 [tcl::mathfunc::min {*}[lmap box $east { lindex $box 0 }]]
    dict set ::spare_regions centre [list $centre_x0 $strip_top $centre_x1 $y1]
}

# The trunk's path as the tree stage plans it: along the strip from the
# clock pin and north to the mean of the clock sinks, as segments
proc planned_trunk {} {
    set block [ord::get_db_block]
    set clock_net [[$block findBTerm clk] getNet]
    set sum_x 0.0
    set sum_y 0.0
    set sinks 0
    foreach iterm [$clock_net getITerms] {
        if {![$iterm isInputSignal]} continue
        set box [[$iterm getInst] getBBox]
        set sum_x [expr {$sum_x + [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]}]
        set sum_y [expr {$sum_y + [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]}]
        incr sinks
    }
    set tap_x [expr {$sum_x / $sinks}]
    set tap_y [expr {$sum_y / $sinks}]
    set strip_y [expr {[lindex $::core_box 1] + $::south_strip / 2}]
    set pin_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
    set pin_x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}]]
    list [list $pin_x $strip_y $tap_x $strip_y] [list $tap_x $strip_y $tap_x $tap_y]
}

# The trunk as built: segments between its buffers, along x first
proc built_trunk {} {
    set block [ord::get_db_block]
    set points {}
    for {set index 0} {[set inst [$block findInst clock_trunk_buffer_$index]] ne "NULL"} {incr index} {
        set box [$inst getBBox]
        lappend points [list [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
    }
    if {[llength $points] < 2} { error "spares: no clock trunk found" }
    set pin_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
    set segments [list [list [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}]] [lindex $points 0 1] {*}[lindex $points 0]]]
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
        lassign $from ax ay
        lassign $to bx by
        lappend segments [list $ax $ay $bx $ay] [list $bx $ay $bx $by]
    }
    return $segments
}

# Distance from a box to the nearest segment of a list
proc box_distance {box segments} {
    lassign $box bx0 by0 bx1 by1
    set best 1e9
    foreach segment $segments {
        lassign $segment sx0 sy0 sx1 sy1
        set dx [expr {max(0.0, min($sx0, $sx1) - $bx1, $bx0 - max($sx0, $sx1))}]
        set dy [expr {max(0.0, min($sy0, $sy1) - $by1, $by0 - max($sy0, $sy1))}]
        set best [expr {min($best, hypot($dx, $dy))}]
    }
    return $best
}

proc boxes_overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# Unit of a point in the centre: the scorer array and coincidence line
# buffers where their cells outnumber those of the other units nearby
proc centre_unit {x y} {
    set wide 0
    set control 0
    set half [expr {$::spare_pitch / 2}]
    foreach entry $::unit_cells {
        lassign $entry cx cy unit
        if {abs($cx - $x) > $half || abs($cy - $y) > $half} continue
        if {$unit eq "wide"} { incr wide } else { incr control }
    }
    expr {$wide > $control ? "scorer" : "control"}
}

proc collect_unit_cells {} {
    set ::unit_cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[regexp {^u_(scorer|coincidence)\.} $name]} {
            set unit wide
        } elseif {[regexp {^u_[a-z_]+\.} $name] && ![string match u_bank_* $name]} {
            set unit control
        } else {
            continue
        }
        set box [$inst getBBox]
        lappend ::unit_cells [list [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um [expr {([$box yMin] + [$box yMax]) / 2.0}]] $unit]
    }
}

# Group points of each region: a line down the middle of each channel and
# a row below the trunk, one point every pitch or less, and a grid over
# the centre, with points on macros or their halos dropped. Every second
# point of the scorer array's grid is optional: it is placed only where
# the sites of its tile would otherwise lie farther than spare_scorer_reach
# from every group (place_spare_groups). Each point is
# {region x y optional tile}, the tile as {x0 y0 x1 y1} in um.
proc spare_points {} {
    set points {}
    foreach side {west east} {
        lassign [dict get $::spare_regions $side] x0 y0 x1 y1
        set count [expr {int(ceil(($y1 - $y0) / $::spare_pitch))}]
        set step [expr {($y1 - $y0) / $count}]
        for {set k 0} {$k < $count} {incr k} {
            lappend points [list $side [expr {($x0 + $x1) / 2}] [expr {$y0 + ($k + 0.5) * $step}] 0 {}]
        }
    }
    lassign [dict get $::spare_regions strip] x0 y0 x1 y1
    set count [expr {int(ceil(($x1 - $x0) / $::spare_pitch))}]
    set step [expr {($x1 - $x0) / $count}]
    set row_y [expr {$y0 + $::south_strip / 2 - $::spare_strip_offset}]
    for {set k 0} {$k < $count} {incr k} {
        lappend points [list strip [expr {$x0 + ($k + 0.5) * $step}] $row_y 0 {}]
    }
    lassign [dict get $::spare_regions centre] x0 y0 x1 y1
    set columns [expr {int(ceil(($x1 - $x0) / $::spare_pitch))}]
    set rows [expr {int(ceil(($y1 - $y0) / $::spare_pitch))}]
    set step_x [expr {($x1 - $x0) / $columns}]
    set step_y [expr {($y1 - $y0) / $rows}]
    for {set j 0} {$j < $rows} {incr j} {
        for {set i 0} {$i < $columns} {incr i} {
            set x [expr {$x0 + ($i + 0.5) * $step_x}]
            set y [expr {$y0 + ($j + 0.5) * $step_y}]
            set box [list [expr {$x - 2.0}] [expr {$y - 0.5}] [expr {$x + 2.0}] [expr {$y + 0.5}]]
            if {[llength [lmap macro $::macro_boxes { if {![boxes_overlap $box $macro]} continue; set macro }]]} continue
            set unit [centre_unit $x $y]
            set optional [expr {$unit eq "scorer" && ($i + $j) % 2}]
            set tile [list [expr {$x - $step_x / 2}] [expr {$y - $step_y / 2}] [expr {$x + $step_x / 2}] [expr {$y + $step_y / 2}]]
            lappend points [list $unit $x $y $optional $tile]
        }
    }
    return $points
}

# ----------------------------------------------------------------------------
#  Free sites
# ----------------------------------------------------------------------------

# Rows by their lower edge, each with its segments, orientation and the
# x-intervals that fixed cells, macros and blockages take
proc collect_rows {} {
    set block [ord::get_db_block]
    array unset ::row_segments
    array unset ::row_taken
    set ::row_ys {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y [$box yMin]
        lappend ::row_segments($y) [list [$box xMin] [$box xMax] [$row getOrient]]
        lappend ::row_ys $y
        set ::row_height [expr {[$box yMax] - [$box yMin]}]
        set ::site_width [[$row getSite] getWidth]
    }
    set ::row_ys [lsort -integer -unique $::row_ys]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach box $boxes { take_box $box }
}

proc take_box {box} {
    lassign $box x0 y0 x1 y1
    foreach y $::row_ys {
        if {$y + $::row_height <= $y0 || $y >= $y1} continue
        lappend ::row_taken($y) [list $x0 $x1]
    }
}

# Origin of the first site at or right of x in a row, or "" where the span
# of width w from there leaves the row's segments or meets a taken interval
proc free_span {y x w} {
    if {![info exists ::row_segments($y)]} { return "" }
    foreach segment $::row_segments($y) {
        lassign $segment s0 s1 orient
        if {$x < $s0 || $x >= $s1} continue
        set x [expr {$s0 + int(ceil(double($x - $s0) / $::site_width)) * $::site_width}]
        if {$x + $w > $s1} { return "" }
        if {[info exists ::row_taken($y)]} {
            foreach interval $::row_taken($y) {
                if {$x < [lindex $interval 1] && [lindex $interval 0] < $x + $w} { return "" }
            }
        }
        return [list $x $orient]
    }
    return ""
}

proc row_index_at {y} {
    set best 0
    set index 0
    foreach row_y $::row_ys {
        if {abs($row_y - $y) < abs([lindex $::row_ys $best] - $y)} { set best $index }
        incr index
    }
    return $best
}

# Nearest legal origin of a footprint of rows stacked rows with the given
# widths, kept the clearance away from the trunk's segments; each entry
# of the answer is {x y orient} for one row
proc find_footprint {x y widths trunk clearance} {
    set dbu_x [dbu $x]
    set start [row_index_at [dbu $y]]
    set height [llength $widths]
    set width [tcl::mathfunc::max {*}$widths]
    set reach [expr {int(ceil([dbu $::spare_search] / double($::site_width)))}]
    for {set ring 0} {$ring <= $reach} {incr ring} {
        foreach row_offset {0 -1 1 -2 2 -3 3 -4 4} {
            foreach side {1 -1} {
                if {$ring == 0 && $side < 0} continue
                set index [expr {$start + $row_offset}]
                if {$index < 0 || $index + $height > [llength $::row_ys]} continue
                set origin [expr {$dbu_x - $width / 2 + $side * $ring * $::site_width}]
                set placed {}
                set x_start ""
                for {set k 0} {$k < $height} {incr k} {
                    set row_y [lindex $::row_ys [expr {$index + $k}]]
                    set found [free_span $row_y [expr {$x_start eq "" ? $origin : $x_start}] [lindex $widths $k]]
                    if {$found eq "" || ($x_start ne "" && [lindex $found 0] != $x_start)} { set placed {}; break }
                    set x_start [lindex $found 0]
                    lappend placed [list $x_start $row_y [lindex $found 1]]
                }
                if {![llength $placed]} continue
                set y0 [um [lindex $placed 0 1]]
                set box [list [um $x_start] $y0 [um [expr {$x_start + $width}]] [expr {$y0 + $height * [um $::row_height]}]]
                if {[box_distance $box $trunk] < $clearance} continue
                return $placed
            }
        }
    }
    return ""
}

# ----------------------------------------------------------------------------
#  Groups
# ----------------------------------------------------------------------------

proc place_cell {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}

proc create_group {region index placed} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set prefix spare_${region}_${index}
    # The tie net is named apart from the tie cell (${prefix}_tie), since
    # a Verilog module holds nets and instances in one name space
    set tie_net [odb::dbNet_create $block ${prefix}_low]
    set cells {}
    foreach row $::spare_rows spot $placed {
        lassign $spot x y orient
        foreach {function master_name} $row {
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} { error "spares: no master $master_name" }
            set inst [odb::dbInst_create $block $master ${prefix}_$function]
            place_cell $inst $x $y $orient
            incr x [$master getWidth]
            lappend cells $inst
        }
        take_box [list [lindex $spot 0] $y $x [expr {$y + $::row_height}]]
    }
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            if {[$iterm isInputSignal]} {
                $iterm connect $tie_net
            } elseif {[string match TIE* [[$inst getMaster] getName]] && [$iterm isOutputSignal]} {
                $iterm connect $tie_net
            }
        }
    }
    foreach inst $cells { $inst setDoNotTouch 1 }
    $tie_net setDoNotTouch 1
    return [llength $cells]
}

proc place_spare_groups {} {
    spare_geometry
    collect_unit_cells
    collect_rows
    set trunk [planned_trunk]
    set widths {}
    foreach row $::spare_rows {
        set width 0
        foreach {function master_name} $row { incr width [[[ord::get_db] findMaster $master_name] getWidth] }
        lappend widths $width
    }
    set index_of [dict create]
    set groups 0
    set cells 0
    set skipped {}
    set centres {}
    set optional {}
    set kept_optional 0
    foreach point [spare_points] {
        lassign $point region x y is_optional tile
        if {$is_optional} {
            lappend optional $point
            continue
        }
        set placed [find_footprint $x $y $widths $trunk $::spare_trunk_place_clearance]
        if {$placed eq ""} {
            lappend skipped [format "%s (%.1f, %.1f)" $region $x $y]
            continue
        }
        dict incr index_of $region
        incr cells [create_group $region [expr {[dict get $index_of $region] - 1}] $placed]
        incr groups
        lappend centres [footprint_centre $placed $widths]
    }
    # An optional point of the scorer array is placed where a site of its
    # tile lies farther than spare_scorer_reach from every group placed so
    # far, as at the array's edge, beside a macro or next to a point that
    # was dropped for want of room
    foreach point $optional {
        lassign $point region x y is_optional tile
        set reach [tile_reach $tile $centres]
        if {$reach <= $::spare_scorer_reach} continue
        set placed [find_footprint $x $y $widths $trunk $::spare_trunk_place_clearance]
        if {$placed eq ""} {
            lappend skipped [format "%s (%.1f, %.1f)" $region $x $y]
            continue
        }
        dict incr index_of $region
        incr cells [create_group $region [expr {[dict get $index_of $region] - 1}] $placed]
        incr groups
        incr kept_optional
        lappend centres [footprint_centre $placed $widths]
    }
    global_connect
    # A point with no free sites in reach, such as one beside the trunk's
    # branch and a macro's halo, is dropped; the floorplan check's distance
    # by region judges what is left
    puts "spares: $groups groups, $cells cells, by region [dict get $index_of], optional scorer points placed $kept_optional of [llength $optional], dropped for want of room [llength $skipped] [lrange $skipped 0 4]"
}

# Centre in um of a group's footprint as find_footprint gives it
proc footprint_centre {placed widths} {
    set x0 [um [lindex $placed 0 0]]
    set y0 [um [lindex $placed 0 1]]
    set width [um [tcl::mathfunc::max {*}$widths]]
    list [expr {$x0 + $width / 2}] [expr {$y0 + [llength $placed] * [um $::row_height] / 2}]
}

# Largest Manhattan distance in um from a site of a tile, on the 1 um grid
# that the floorplan check reads, to the nearest of the given centres;
# sites on macros or their halos and off the rows do not count
proc tile_reach {tile centres} {
    lassign $tile tx0 ty0 tx1 ty1
    lassign $::core_box cx0 cy0
    set largest 0.0
    for {set y [expr {$cy0 + 0.5 + max(0.0, ceil($ty0 - $cy0 - 0.5))}]} {$y < $ty1} {set y [expr {$y + 1.0}]} {
        set row_y [lindex $::row_ys [row_index_at [dbu $y]]]
        if {![info exists ::row_segments($row_y)]} continue
        for {set x [expr {$cx0 + 0.5 + max(0.0, ceil($tx0 - $cx0 - 0.5))}]} {$x < $tx1} {set x [expr {$x + 1.0}]} {
            set site 0
            foreach segment $::row_segments($row_y) {
                if {[dbu $x] >= [lindex $segment 0] && [dbu $x] < [lindex $segment 1]} { set site 1; break }
            }
            if {!$site} continue
            set in_macro 0
            foreach box $::macro_boxes {
                if {$x > [lindex $box 0] && $x < [lindex $box 2] && $y > [lindex $box 1] && $y < [lindex $box 3]} { set in_macro 1; break }
            }
            if {$in_macro} continue
            set nearest 1e9
            foreach centre $centres {
                set nearest [expr {min($nearest, abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y))}]
            }
            set largest [expr {max($largest, $nearest)}]
        }
    }
    return $largest
}

# ----------------------------------------------------------------------------
#  Revision ties
# ----------------------------------------------------------------------------

# The tie cells of the revision module, each as {bit inst net}, the bit
# from the name that the floorplan gave the net
proc revision_ties {} {
    set ties {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![string match $::revision_cells $name] || ![string match TIE* [[$inst getMaster] getName]]} continue
        set net [[lindex [lmap iterm [$inst getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0] getNet]
        if {$net eq "NULL" || ![regexp {^revision_bit_(\d+)$} [$net getName] -> bit]} {
            error "revision: no bit for [$inst getName]"
        }
        lappend ties [list $bit $inst $net]
    }
    return [lsort -integer -index 0 $ties]
}

# Flattening names each tie's net after the read logic, so the bits come
# from the revision module of the netlist and go into the nets' names
proc name_revision_nets {netlist} {
    set file [open $netlist]
    set text [read $file]
    close $file
    if {![regexp {module vrd_revision\M.*?endmodule} $text module]} { error "revision: no module vrd_revision in $netlist" }
    set named 0
    foreach {match cell bit} [regexp -all -inline {(\S+)\s*\(\s*\.[HL]\(revision\[(\d+)\]\)} $module] {
        set found [lmap inst [[ord::get_db_block] getInsts] {
            if {![string match [string map {* ""} $::revision_cells]$cell [$inst getName]]} continue
            set inst
        }]
        if {[llength $found] != 1} { error "revision: tie $cell of bit $bit found [llength $found] times" }
        set inst [lindex $found 0]
        set net [[lindex [lmap iterm [$inst getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0] getNet]
        $net rename revision_bit_$bit
        incr named
    }
    if {$named != 8} { error "revision: $named tie cells in module vrd_revision, 8 expected" }
}

proc opposite_tie {master} {
    expr {[string match TIEHI* $master] ? "tielo" : "tiehi"}
}

# Each revision tie and its net are kept, and gets an opposite tie of its
# own with its output open, which a metal change can take instead
proc keep_revision_ties {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    name_revision_nets $::env(VRD_NETLIST)
    set ties [revision_ties]
    if {[llength $ties] != 8} { error "revision: [llength $ties] tie cells found, 8 expected" }
    foreach entry $ties {
        lassign $entry bit inst net
        set master [[$inst getMaster] getName]
        set kind [opposite_tie $master]
        set opposite [string map {TIEHI TIELO TIELO TIEHI} $master]
        set spare [odb::dbInst_create $block [$db findMaster $opposite] spare_revision_${bit}_$kind]
        $inst setDoNotTouch 1
        $net setDoNotTouch 1
        $spare setDoNotTouch 1
    }
    global_connect
}

# After global placement each revision tie is fixed where it lies, beside
# the read logic, with its opposite next to it in the same row
proc place_revision_ties {} {
    set block [ord::get_db_block]
    foreach entry [revision_ties] {
        lassign $entry bit inst net
        set spare [$block findInst spare_revision_${bit}_[opposite_tie [[$inst getMaster] getName]]]
        if {$spare eq "NULL"} { error "revision: no opposite tie for [$inst getName]" }
        set box [$inst getBBox]
        set x [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
        set y [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
        set width [expr {[[$inst getMaster] getWidth] + [[$spare getMaster] getWidth]}]
        set placed [find_footprint $x $y [list $width] {} 0]
        if {$placed eq ""} { error "revision: no room beside [$inst getName]" }
        lassign [lindex $placed 0] x_dbu y_dbu orient
        place_cell $inst $x_dbu $y_dbu $orient
        place_cell $spare [expr {$x_dbu + [[$inst getMaster] getWidth]}] $y_dbu $orient
        take_box [list $x_dbu $y_dbu [expr {$x_dbu + $width}] [expr {$y_dbu + $::row_height}]]
    }
}
