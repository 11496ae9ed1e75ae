# ============================================================================
#  cts.tcl    Clock tree with a planned trunk, then timing repair
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
load_stage 8_detail_place {SS FF}
mark_cells

# The tree's own timing replaces the planned leads of the clock gates
remove_clock_gate_leads

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc microns {value} { expr {int(round($value * $::dbu))} }

# ----------------------------------------------------------------------------
#  Clock gates and mux on fast cells
# ----------------------------------------------------------------------------

# The wrappers instantiate RVT clock gates and mux cells, which go to their
# LVT twins
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    set clock_cell [expr {[string match ICG* $name] || [string match u_ring_clock_mux* [$inst getName]]}]
    if {$clock_cell && [string match *_ASAP7_75t_R $name]} {
        $inst swapMaster [$db findMaster [regsub {_R$} $name _L]]
    }
}

# ----------------------------------------------------------------------------
#  Trunk
# ----------------------------------------------------------------------------

set clock_net [[$block findBTerm clk] getNet]
set sinks {}
set sum_x 0.0
set sum_y 0.0
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend sinks $iterm
    set box [[$iterm getInst] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
set tap_x [expr {$sum_x / [llength $sinks]}]
set tap_y [expr {$sum_y / [llength $sinks]}]

set core [$block getCoreArea]
set strip_y [expr {[$core yMin] / double($dbu) + $south_strip / 2}]
set pin_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]

# Buffers at even steps along the south strip from the pin and up to the
# tap, with none at the corner. A step that would fall within half a step
# of the tap is left out, since the tap's own buffer follows.
set start_x [expr {$pin_x + 5.0}]
set run_x [expr {$tap_x - $start_x}]
set run_y [expr {$tap_y - $strip_y}]
set points {}
for {set along 0.0} {$along < $run_x + $run_y - $clock_trunk_step / 2} {set along [expr {$along + $clock_trunk_step}]} {
    if {$along <= $run_x} {
        lappend points [list [expr {$start_x + $along}] $strip_y]
    } else {
        lappend points [list $tap_x [expr {$strip_y + $along - $run_x}]]
    }
}
lappend points [list $tap_x $tap_y]

create_ndr -name clock_trunk -width *2 -spacing *2
set driver_net $clock_net
set trunk_nets {}
set index 0
foreach point $points {
    lassign $point x y
    set cell [expr {$index == 0 ? $clock_root_buffer : $clock_trunk_buffer}]
    set buffer [odb::dbInst_create $block [$db findMaster $cell] "clock_trunk_buffer_$index"]
    set net [odb::dbNet_create $block "clock_trunk_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $driver_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation [microns $x] [microns $y]
    $buffer setPlacementStatus PLACED
    lappend trunk_nets $net
    set driver_net $net
    incr index
}
set tap_net $driver_net
foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $tap_net
}
global_connect
detailed_placement
foreach net [lrange $trunk_nets 0 end-1] { assign_ndr -ndr clock_trunk -net [$net getName] }
foreach inst [$block getInsts] {
    if {[string match clock_trunk_buffer_* [$inst getName]]} { $inst setPlacementStatus FIRM }
}

# ----------------------------------------------------------------------------
#  Tree
# ----------------------------------------------------------------------------

# The builder keeps the trunk and balances everything below the tap, gated
# branches and the ring domain included. Naming the tap net alone left the
# gated branches unbalanced, about 200 ps apart. The tree's own cells are
# barred from data paths only, so they are freed here.
unset_dont_use [concat $clock_buffers $clock_inverters]

# The builder stops on a dont_touch flop, so the spare flops are freed for
# it alone. Their clock pins are tied low and reach no tree.
set spare_flops {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 0
        lappend spare_flops $inst
    }
}
# Options of the layout tool's own, such as a skew bound, come from the
# tool settings of the build
clock_tree_synthesis -root_buf $clock_root_buffer \
    -buf_list [concat $clock_buffers $clock_inverters] {*}$::env(VRD_CTS_OPTIONS)

foreach inst $spare_flops { $inst setDoNotTouch 1 }
puts "cts: [llength $spare_flops] spare flops kept again"

# The builder also puts a root buffer on the port net, ahead of the trunk's
# own first buffer. It adds a stage to every register's insertion delay and
# is taken out.
set trunk_input [[$block findInst clock_trunk_buffer_0] findITerm A]
set feed_net [$trunk_input getNet]
if {$feed_net ne $clock_net && [llength [$feed_net getITerms]] == 2} {
    foreach iterm [$feed_net getITerms] {
        if {[$iterm isOutputSignal]} { set extra_root [$iterm getInst] }
    }
    if {[[$extra_root findITerm A] getNet] eq $clock_net} {
        puts "cts: [$extra_root getName] taken off the port net"
        $trunk_input disconnect
        odb::dbInst_destroy $extra_root
        odb::dbNet_destroy $feed_net
        $trunk_input connect $clock_net
    }
}

# ----------------------------------------------------------------------------
#  Scan order by clock leaf
# ----------------------------------------------------------------------------

# Each chain keeps its flops, but its core flops are put in order of their
# clock leaf, so that most links join two flops of one leaf net. Such a
# link meets hold by the flop's own clock-to-output, where a link between
# leaves has to cover their skew with a hold buffer. The ring-domain head
# and its lockup latch stay as they are.
proc next_scan_load {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {$pin eq "SI" && [string match SDF* $master]} { return [list $inst QN] }
        if {$pin eq "D" && [string match DLL* $master]} { return [list $inst Q] }
        if {[regexp {^(BUF|INV)} $master]} {
            set found [next_scan_load [[$inst findITerm Y] getNet]]
            if {[llength $found]} { return $found }
        }
    }
    return {}
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# Up the west half of the chain's stripe and down the east half, as the
# stitching does
proc serpentine {x y middle top} { expr {$x < $middle ? $y : 2 * $top - $y} }

set core_top [expr {[$core yMax] / double($dbu)}]
set report [open $build_dir/reports/scan_chains.tsv w]
puts $report "chain\tposition\tinstance\tdomain"
set links_same_leaf 0
set links_total 0
set removed_buffers 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set elements {}
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    while {1} {
        set next [next_scan_load $net]
        if {![llength $next]} break
        lassign $next inst output
        lappend elements $inst
        set net [[$inst findITerm $output] getNet]
    }
    set latch [lsearch -regexp [lmap inst $elements { [$inst getMaster] getName }] {^DLL}]
    set head [lrange $elements 0 $latch]
    set flops [lrange $elements [expr {$latch + 1}] end]

    # Leaf groups in the order of their centres along the stripe
    set xs [lsort -real [lmap inst $flops { lindex [centre $inst] 0 }]]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    array unset group
    foreach inst $flops {
        lassign [centre $inst] x y
        lappend group([[$inst findITerm CLK] getNet]) [list $inst [serpentine $x $y $middle $core_top]]
    }
    set groups {}
    foreach leaf [array names group] {
        set keys [lmap entry $group($leaf) { lindex $entry 1 }]
        lappend groups [list $leaf [expr {[tcl::mathop::+ {*}$keys] / [llength $keys]}]]
    }
    set order {}
    foreach entry [lsort -real -index 1 $groups] {
        foreach member [lsort -real -index 1 $group([lindex $entry 0])] { lappend order [lindex $member 0] }
    }
    # A synchronizer's first stage never stands last ahead of the scan
    # output, so the last flop that is none moves to the end. Swapping the
    # last two left a first stage last where two of them ended a chain
    # (vrd_1200, R41).
    if {[regexp {meta} [[lindex $order end] getName]]} {
        set plain [lsearch -all -not -regexp [lmap inst $order { $inst getName }] {meta}]
        if {![llength $plain]} { error "scan: chain $chain holds only synchronizer first stages" }
        set index [lindex $plain end]
        set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
    }

    # Tail: the scan output's port buffer, or the port itself
    set tail_port [$block findBTerm "scan_out\[$chain\]"]
    set tail_sink ""
    foreach iterm [[$tail_port getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set tail_sink [[$iterm getInst] findITerm A] }
    }

    # Rewire: the first flop takes the net of the old first scan input
    set old_nets {}
    set previous [[[lindex $flops 0] findITerm SI] getNet]
    foreach inst $order {
        set scan_input [$inst findITerm SI]
        lappend old_nets [$scan_input getNet]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    if {$tail_sink ne ""} {
        lappend old_nets [$tail_sink getNet]
        $tail_sink disconnect
        $tail_sink connect $previous
    } else {
        $tail_port disconnect
        $tail_port connect $previous
    }

    # Buffers left without a load on the old links are taken out
    set pending $old_nets
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[llength [$net getBTerms]]} continue
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { incr loads } elseif {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$loads || $driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} continue
        lappend pending [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed_buffers
    }

    set position 0
    foreach inst $head {
        if {![string match DLL* [[$inst getMaster] getName]]} { puts $report "$chain\t$position\t[$inst getName]\tring"; incr position }
    }
    foreach inst $order {
        puts $report "$chain\t$position\t[$inst getName]\tcore"
        incr position
    }
    foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
        incr links_total
        if {[[$from findITerm CLK] getNet] eq [[$to findITerm CLK] getNet]} { incr links_same_leaf }
    }
}
close $report
puts "scan order: $links_same_leaf of $links_total core links within one clock leaf, $removed_buffers buffers taken out"

note_added_cells "clock tree"
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
#  Insertion delay and skew
# ----------------------------------------------------------------------------

# Latency of a clock pin at SS, midway between early and late
proc ss_latency {pin clock} {
    with_output_to_variable text { report_arrival -scene SS -digits 3 $pin }
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

proc report_clock_tree {file_name} {
    set file [open $file_name w]
    foreach clock {clk ring_clk} {
        set latencies {}
        set macros {}
        foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
            set latency [ss_latency $pin $clock]
            if {$latency eq ""} continue
            if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
                lappend macros [get_full_name $pin] $latency
            } else {
                lappend latencies $latency
            }
        }
        if {![llength $latencies]} continue
        set least [tcl::mathfunc::min {*}$latencies]
        set most [tcl::mathfunc::max {*}$latencies]
        set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
        puts $file [format "%-9s sinks %6d  insertion mean %6.1f ps  max %6.1f ps (budget %d)  spread %6.1f ps (budget %d)" \
            $clock [llength $latencies] $mean $most $::clock_insertion [expr {$most - $least}] $::clock_max_skew]
        foreach {pin latency} $macros {
            puts $file [format "  macro %-44s %6.1f ps, %+6.1f ps from the register mean" $pin $latency [expr {$latency - $mean}]]
        }
    }
    puts $file [format "trunk: %d buffers from (%.1f, 0) to the tap at (%.1f, %.1f)" \
        [llength $::points] $::pin_x $::tap_x $::tap_y]
    close $file
}

report_clock_tree $build_dir/reports/9_cts.clock.txt
report_clock_skew -scenes SS > $build_dir/reports/9_cts.skew.txt

# ----------------------------------------------------------------------------
#  Timing repair
# ----------------------------------------------------------------------------

# Setup is repaired at SS and hold at FF in the same session, so that hold
# cells are priced against setup at once. Hold also covers scan capture,
# where the ring ports are timed against clk.
add_test_modes
estimate_parasitics -placement
report_corner_slack "before repair" stdout
repair_begin
repair_timing -setup -setup_margin $setup_target(cts) {*}$::env(VRD_PLACED_REPAIR_OPTIONS)
repair_end "setup, sizing"
note_added_cells "setup repair"
repair_begin
repair_hold $hold_target(cts) $setup_target(cts)
repair_end "hold"
note_added_cells "hold repair"
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_tree $build_dir/reports/9_cts.repaired.clock.txt
save_stage 9_cts
