# ============================================================================
#  spares.tcl    Spare groups and revision ties held to the floorplan
# ============================================================================

source [file join [file dirname [file dirname [file normalize [info script]]]] scripts common.tcl]
source [file join $flow_dir scripts spares.tcl]
set stage $::env(VRD_STAGE)
set database [expr {[info exists ::env(VRD_ODB)] ? $::env(VRD_ODB) : "$build_dir/$stage.odb"}]
set report_name [expr {[info exists ::env(VRD_REPORT)] ? $::env(VRD_REPORT) : "$build_dir/reports/spares.$stage.txt"}]
set failures 0
file mkdir [file dirname $report_name]
set report [open $report_name w]

proc verdict {name faults detail} {
    set word [expr {$faults ? "FAIL" : "PASS"}]
    puts $::report [format "%-4s %-16s %s" $word $name $detail]
    puts [format "%-4s %-16s %s" $word $name $detail]
    if {$faults} { incr ::failures }
}

# Spares bound by a metal ECO, each with the register it became or '-' for
# logic. The flow exports the variable empty where no ECO is checked.
set used [dict create]
set used_file [expr {[info exists ::env(VRD_SPARES_USED)] ? $::env(VRD_SPARES_USED) : ""}]
set used_faults {}
if {$used_file ne ""} {
    set file [open $used_file]
    set number 0
    foreach line [split [read $file] \n] {
        incr number
        if {[string trim $line] eq ""} continue
        if {![regexp {^\s*(spare_\S+)\s+(\S+)(\s+inverse)?\s*$} $line -> name became]} {
            error "spares: $used_file line $number unparsed: $line"
        }
        if {[dict exists $used $name]} { lappend used_faults "$name listed twice" }
        dict set used $name $became
    }
    close $file
    if {![dict size $used]} { error "spares: $used_file lists no spare" }
}

# An empty value is an error, not a request to skip the comparison
set revision_expected ""
if {[info exists ::env(VRD_REVISION)]} {
    set revision_expected $::env(VRD_REVISION)
    if {![regexp {^(0[xX][0-9a-fA-F]{1,2}|0|[1-9][0-9]{0,2})$} $revision_expected] || $revision_expected > 255} {
        error "spares: VRD_REVISION '$revision_expected' is no byte"
    }
}

read_views
read_db $database
set block [ord::get_db_block]
spare_geometry
collect_unit_cells
puts $report "stage $stage ($database)"
if {$used_file ne ""} { puts $report "used spares from $used_file" }

# ----------------------------------------------------------------------------
#  Groups
# ----------------------------------------------------------------------------

set expected [dict create]
foreach row $spare_rows {
    foreach {function master} $row { dict set expected $function $master }
}
array set members {}
set revision_spares {}
set spare_cells 0
set spare_area 0.0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    incr spare_cells
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[regexp {^spare_revision_(\d+)_(tiehi|tielo)$} $name -> bit kind]} {
        lappend revision_spares $inst
    } elseif {[regexp {^(spare_([a-z]+)_(\d+))_([a-z0-9_]+)$} $name -> prefix region index function]} {
        lappend members($prefix) [list $function $inst]
    } else {
        lappend members(unnamed) [list $name $inst]
    }
}

set faults {}
set groups [dict create]
foreach prefix [lsort [array names members]] {
    if {$prefix eq "unnamed"} {
        lappend faults "[llength $members(unnamed)] spare cells outside any group"
        continue
    }
    regexp {^spare_([a-z]+)_} $prefix -> region
    set tie_net [$block findNet ${prefix}_low]
    set found [dict create]
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $members($prefix) {
        lassign $entry function inst
        dict set found $function 1
        set master [[$inst getMaster] getName]
        if {![dict exists $expected $function] || [dict get $expected $function] ne $master} {
            lappend faults "[$inst getName] is $master"
        }
        if {![$inst isDoNotTouch]} { lappend faults "[$inst getName] not dont_touch" }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { lappend faults "[$inst getName] not fixed" }
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]}]
        set sum_y [expr {$sum_y + [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]}]
        # Pins of a used spare are judged with the used spares
        if {[dict exists $used [$inst getName]] && $function ne "tie"} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            set pin [$inst getName]/[[$iterm getMTerm] getName]
            if {$function eq "tie" || [$iterm isInputSignal]} {
                if {$tie_net eq "NULL" || $net ne $tie_net} { lappend faults "$pin not on ${prefix}_low" }
            } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                lappend faults "$pin drives [$net getName]"
            }
        }
    }
    if {[dict size $found] != [dict size $expected]} {
        lappend faults "$prefix has [dict size $found] of [dict size $expected] cells"
    }
    if {$tie_net ne "NULL"} {
        if {![$tie_net isDoNotTouch]} { lappend faults "${prefix}_low not dont_touch" }
        foreach iterm [$tie_net getITerms] {
            if {![string match ${prefix}_* [[$iterm getInst] getName]]} { lappend faults "${prefix}_low reaches [[$iterm getInst] getName]" }
        }
    }
    set count [llength $members($prefix)]
    dict set groups $prefix [list $region [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
verdict groups [llength $faults] "[dict size $groups] groups of [dict size $expected] cells [lrange $faults 0 5]"

# ----------------------------------------------------------------------------
#  Count and distance by region
# ----------------------------------------------------------------------------

# Sites on a 1 um grid, each in the region that holds it, and in the centre
# the unit of its grid tile
lassign [dict get $spare_regions centre] centre_x0 centre_y0 centre_x1 centre_y1
set columns [expr {int(ceil(($centre_x1 - $centre_x0) / $spare_pitch))}]
set rows [expr {int(ceil(($centre_y1 - $centre_y0) / $spare_pitch))}]
set step_x [expr {($centre_x1 - $centre_x0) / $columns}]
set step_y [expr {($centre_y1 - $centre_y0) / $rows}]
for {set j 0} {$j < $rows} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
        set tile_unit($i,$j) [centre_unit [expr {$centre_x0 + ($i + 0.5) * $step_x}] [expr {$centre_y0 + ($j + 0.5) * $step_y}]]
    }
}

collect_rows
set centres [lmap {prefix entry} $groups { lrange $entry 1 2 }]
set largest [dict create]
set counted [dict create]
foreach region {west east strip control scorer} {
    dict set largest $region 0.0
    dict set counted $region 0
}
dict for {prefix entry} $groups { dict incr counted [lindex $entry 0] }
lassign $core_box core_x0 core_y0 core_x1 core_y1
for {set y [expr {$core_y0 + 0.5}]} {$y < $core_y1} {set y [expr {$y + 1.0}]} {
    set row_y [lindex $row_ys [row_index_at [dbu $y]]]
    if {![info exists row_segments($row_y)]} continue
    for {set x [expr {$core_x0 + 0.5}]} {$x < $core_x1} {set x [expr {$x + 1.0}]} {
        set site 0
        foreach segment $row_segments($row_y) {
            if {[dbu $x] >= [lindex $segment 0] && [dbu $x] < [lindex $segment 1]} { set site 1; break }
        }
        if {!$site} continue
        set in_macro 0
        foreach box $macro_boxes {
            if {$x > [lindex $box 0] && $x < [lindex $box 2] && $y > [lindex $box 1] && $y < [lindex $box 3]} { set in_macro 1; break }
        }
        if {$in_macro} continue
        set region ""
        foreach name {strip west east centre} {
            lassign [dict get $spare_regions $name] x0 y0 x1 y1
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { set region $name; break }
        }
        if {$region eq ""} continue
        if {$region eq "centre"} {
            set i [expr {min($columns - 1, int(($x - $centre_x0) / $step_x))}]
            set j [expr {min($rows - 1, int(($y - $centre_y0) / $step_y))}]
            set region $tile_unit($i,$j)
        }
        set nearest 1e9
        foreach point $centres {
            set nearest [expr {min($nearest, abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y))}]
        }
        if {$nearest > [dict get $largest $region]} { dict set largest $region $nearest }
    }
}

foreach region {west east strip control scorer} {
    set limit [dict get $spare_distance_limit $region]
    set count [dict get $counted $region]
    set distance [dict get $largest $region]
    verdict "region $region" [expr {$count == 0 || $distance > $limit}] \
        [format "%2d groups, largest distance %5.1f um (limit %s um)" $count $distance $limit]
}

verdict cap [expr {$spare_cells > $spare_cell_cap || $spare_area > $spare_area_cap}] \
    [format "%d spare cells (cap %d), %.2f um2 (cap %.0f um2)" $spare_cells $spare_cell_cap $spare_area $spare_area_cap]

# ----------------------------------------------------------------------------
#  Halos and trunk
# ----------------------------------------------------------------------------

set trunk [built_trunk]
set in_halo {}
set near_trunk {}
set closest 1e9
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    set box [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    foreach macro $macro_boxes {
        if {[boxes_overlap $box $macro]} { lappend in_halo [$inst getName] }
    }
    if {[string match spare_revision_* [$inst getName]]} continue
    set distance [box_distance $box $trunk]
    set closest [expr {min($closest, $distance)}]
    if {$distance < $spare_trunk_clearance} { lappend near_trunk [$inst getName] }
}
verdict halos [llength $in_halo] "[llength $in_halo] spare cells in a macro halo [lrange $in_halo 0 4]"
verdict trunk [llength $near_trunk] [format "%d spare cells within %.1f um of the trunk, nearest %.1f um %s" \
    [llength $near_trunk] $spare_trunk_clearance $closest [lrange $near_trunk 0 4]]

# ----------------------------------------------------------------------------
#  Spare flops after the tree
# ----------------------------------------------------------------------------

set flops 0
set faults {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]]} continue
    incr flops
    if {![$inst isDoNotTouch]} { lappend faults "[$inst getName] not dont_touch" }
    if {[dict exists $used [$inst getName]]} continue
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL" || [$clock getSigType] eq "CLOCK" || ![string match spare_*_low [$clock getName]]} {
        lappend faults "[$inst getName] clocked by [expr {$clock eq "NULL" ? "nothing" : [$clock getName]}]"
    }
}
verdict "spare flops" [expr {[llength $faults] || $flops != 2 * [dict size $groups]}] \
    "$flops spare flops for [dict size $groups] groups [lrange $faults 0 4]"

# ----------------------------------------------------------------------------
#  Revision ties
# ----------------------------------------------------------------------------

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc drives_logic {inst} {
    set net [output_net $inst]
    expr {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1}
}

proc tie_level {master} {
    string match TIEHI* $master
}

proc tie_gap {a b} {
    set a [$a getBBox]
    set b [$b getBBox]
    um [expr {max(0, [$a xMin] - [$b xMax], [$b xMin] - [$a xMax]) + max(0, [$a yMin] - [$b yMax], [$b yMin] - [$a yMax])}]
}

# Each bit is read from the tie that drives its net: the module's own tie,
# or after a metal change the opposite spare, whose partner is then the
# module's tie left open beside it
set faults {}
set originals {}
foreach inst [$block getInsts] {
    if {[string match $revision_cells [$inst getName]] && [string match TIE* [[$inst getMaster] getName]]} {
        lappend originals $inst
    }
}
set value 0
set claimed [dict create]
set moved {}
for {set bit 0} {$bit < 8} {incr bit} {
    set net [$block findNet revision_bit_$bit]
    if {$net eq "NULL"} {
        lappend faults "bit $bit: no net revision_bit_$bit"
        continue
    }
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } elseif {![string match $revision_cells [[$iterm getInst] getName]]} {
            incr loads
        }
    }
    if {[llength $drivers] != 1} {
        lappend faults "bit $bit: [llength $drivers] drivers"
        continue
    }
    set tie [lindex $drivers 0]
    set master [[$tie getMaster] getName]
    if {$loads == 0} { lappend faults "bit $bit: no read logic" }
    if {![$tie isDoNotTouch] || ![$net isDoNotTouch]} { lappend faults "bit $bit: tie or net not dont_touch" }

    if {[string match $revision_cells [$tie getName]] && [string match TIE* $master]} {
        set opposite [$block findInst spare_revision_${bit}_[opposite_tie $master]]
    } elseif {[regexp {^spare_revision_(\d+)_} [$tie getName] -> spare_bit] && $spare_bit == $bit && [string match TIE* $master]} {
        lappend moved "bit $bit on [$tie getName]"
        if {![dict exists $used [$tie getName]]} { lappend faults "bit $bit: [$tie getName] drives it, not listed as used" }
        set opposite NULL
        set nearest 1e9
        foreach inst $originals {
            if {[dict exists $claimed [$inst getName]] || [drives_logic $inst]} continue
            if {[tie_level [[$inst getMaster] getName]] == [tie_level $master]} continue
            if {[tie_gap $tie $inst] < $nearest} {
                set nearest [tie_gap $tie $inst]
                set opposite $inst
            }
        }
    } else {
        lappend faults "bit $bit: driven by [$tie getName] ($master)"
        continue
    }
    if {[tie_level $master]} { set value [expr {$value | (1 << $bit)}] }
    dict lappend claimed [$tie getName] $bit

    if {$opposite eq "NULL"} {
        lappend faults "bit $bit: no opposite tie"
        continue
    }
    dict lappend claimed [$opposite getName] $bit
    if {[tie_level [[$opposite getMaster] getName]] == [tie_level $master]} {
        lappend faults "bit $bit: [$opposite getName] is [[$opposite getMaster] getName] as its tie"
    }
    if {[drives_logic $opposite]} {
        lappend faults "bit $bit: opposite tie drives [[output_net $opposite] getName]"
    }
    if {![$opposite isDoNotTouch]} { lappend faults "bit $bit: opposite tie not dont_touch" }
    set gap [tie_gap $tie $opposite]
    if {$gap > $revision_tie_reach} { lappend faults [format "bit %d: opposite tie %.2f um away" $bit $gap] }
}
if {[llength $originals] != 8} { lappend faults "[llength $originals] ties in the revision module" }
foreach inst [concat $originals $revision_spares] {
    set bits [expr {[dict exists $claimed [$inst getName]] ? [dict get $claimed [$inst getName]] : {}}]
    if {[llength $bits] != 1} { lappend faults "[$inst getName] on bits {$bits}" }
}
set detail [format "revision 0x%02X" $value]
if {$revision_expected ne ""} {
    append detail [format " (expected 0x%02X)" $revision_expected]
    if {$value != $revision_expected} { lappend faults [format "byte 0x%02X, not 0x%02X" $value $revision_expected] }
}
foreach entry $moved { append detail ", $entry" }
verdict revision [llength $faults] "$detail, [llength $originals] ties, [llength $revision_spares] opposite ties [lrange $faults 0 4]"

# ----------------------------------------------------------------------------
#  Used spares
# ----------------------------------------------------------------------------

# Each listed spare drives a net, and a group's spare has left its tie net
# with at least one input and leaves no input open
if {$used_file ne ""} {
    set faults $used_faults
    set by_group [dict create]
    set by_master [dict create]
    puts $report [format "%-26s %-22s %-16s %-36s %s" "used spare" master group became output]
    dict for {name became} $used {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend faults "$name not in the block"
            continue
        }
        set master [[$inst getMaster] getName]
        if {[regexp {^spare_revision_\d+_} $name]} {
            set group revision
            set tie_net NULL
        } elseif {[regexp {^(spare_[a-z]+_\d+)_([a-z0-9_]+)$} $name -> group function] && $function ne "tie"} {
            set tie_net [$block findNet ${group}_low]
        } else {
            lappend faults "$name is no usable spare"
            continue
        }
        set inputs 0
        set tied 0
        set output ""
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isInputSignal]} {
                incr inputs
                if {$net eq "NULL"} {
                    lappend faults "$name/$pin open"
                } elseif {$net eq $tie_net} {
                    incr tied
                    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { lappend faults "$name/$pin on [$net getName]" }
                }
            } elseif {[$iterm isOutputSignal]} {
                if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
                    lappend faults "$name/$pin open"
                } else {
                    lappend output [$net getName]
                }
            }
        }
        if {$inputs && $tied == $inputs} { lappend faults "$name: every input on [$tie_net getName]" }
        set function [expr {$became ne "-" ? $became : $group eq "revision" ? "revision tie" : "logic"}]
        puts $report [format "%-26s %-22s %-16s %-36s %s" $name $master $group $function [expr {$output eq "" ? "open" : [join $output]}]]
        dict incr by_group $group
        dict incr by_master $master
    }
    puts $report "used by group: [join [lmap {group count} [lsort -stride 2 -index 0 $by_group] { list $group $count }] {, }]"
    puts $report "used by master: [join [lmap {master count} [lsort -stride 2 -index 0 $by_master] { list $master $count }] {, }]"
    set in_groups [llength [lsearch -all -inline -not -regexp [dict keys $used] {^spare_revision_}]]
    verdict "used spares" [llength $faults] "[dict size $used] used spares, $in_groups in groups [lrange $faults 0 5]"
}

# ----------------------------------------------------------------------------
#  Names
# ----------------------------------------------------------------------------

# A Verilog module holds nets and instances in one name space, so a net
# named as an instance makes the written netlist unreadable
set instance_names [dict create]
foreach inst [$block getInsts] { dict set instance_names [$inst getName] 1 }
set clashes {}
foreach net [$block getNets] {
    if {[dict exists $instance_names [$net getName]]} { lappend clashes [$net getName] }
}
verdict names [llength $clashes] [format "%d nets named as an instance %s" [llength $clashes] [lrange $clashes 0 4]]

close $report
if {$failures} { exit 1 }
