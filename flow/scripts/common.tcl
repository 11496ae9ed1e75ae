# ============================================================================
#  common.tcl    Loading, checkpoints and slack tables for each stage
# ============================================================================

set tech_dir  $::env(VRD_TECH)
set build_dir $::env(VRD_BUILD)
set sdc_file  $::env(VRD_SDC)
set flow_dir  [file dirname [file dirname [file normalize [info script]]]]

source $tech_dir/tech.tcl
source $flow_dir/settings.tcl
set_thread_count $::env(VRD_THREADS)

# Libraries of one corner, or of several named corners. The macros have a
# typical view only, which serves in every corner.
proc read_views {{corners SS}} {
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $::macro_lefs] { read_lef $lef }
    if {[llength $corners] == 1} {
        foreach lib [concat $::libs($corners) $::macro_libs] { read_liberty $lib }
        return
    }
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [concat $::libs($corner) $::macro_libs] { read_liberty -corner $corner $lib }
    }
}

# The hold buffers are barred from every step but hold repair. Design and
# setup repair and port buffering would otherwise take them as the smallest
# buffers at hand, and the tree would take them as delay.
proc set_wire_values {} {
    source $::tech_dir/rc.tcl
    set_dont_use $::dont_use
    set_dont_use $::hold_buffers
}

# Where a short path and a long one end on the same pin, a hold cell on
# that pin delays both. Each functional path under the hold margin first
# gets its cells on the input of its own path with the most setup slack,
# which is the short branch where the two part, and only where that input
# keeps the setup margin with the cells' slow-corner delay. What is left,
# and the test modes, go to the layout tool's hold repair.
proc hold_on_branches {hold_margin setup_margin} {
    set cell_delay 60
    set cell_gain  15
    set done [dict create]
    set inserted 0
    set moved 0
    set ends [find_timing_paths -path_delay min -scenes FF -slack_max $hold_margin -group_path_count 100000 -endpoint_path_count 1]
    foreach end $ends {
        set deficit [expr {$hold_margin - 1e12 * [$end slack]}]
        set cells [expr {min(3, int(ceil($deficit / $cell_gain)))}]
        set pins [[$end path] pins]
        set best ""
        set best_slack -1e30
        foreach pin $pins {
            if {[$pin is_top_level_port]} break
            set name [get_full_name $pin]
            if {[get_property $pin direction] eq "output"} {
                if {[get_property [get_cells -of_objects $pin] is_sequential]} break
                continue
            }
            if {[get_property $pin is_register_clock]} break
            set slack [get_property $pin slack_max]
            if {$slack > $best_slack + 1.0} {
                set best $name
                set best_slack $slack
            }
        }
        if {$best eq "" || $best eq [get_full_name [lindex $pins 0]] || [dict exists $done $best]} continue
        if {$best_slack < $setup_margin + $cells * $cell_delay} continue
        dict set done $best 1
        for {set index 0} {$index < $cells} {incr index} {
            insert_buffer -buffer_cell [lindex $::hold_buffers_on_branch 0] -load_pins [list [get_pins $best]] \
                -buffer_name hold_branch -net_name hold_branch_net
            incr inserted
        }
        incr moved
    }
    puts "hold on branches: $inserted hold cells on $moved branches"
}

proc repair_hold {margin {setup_margin 0}} {
    unset_dont_use $::hold_buffers
    hold_on_branches $margin $setup_margin
    repair_timing -hold -hold_margin $margin
    set_dont_use $::hold_buffers
}

proc set_layers {} {
    set_routing_layers -signal [join $::signal_layers -] -clock [join $::clock_layers -]
}

# Clock pins of the integrated clock gates, each with its lead over the
# registers behind it
proc clock_gate_leads {} {
    set leads {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm GCLK] getNet]
        set sinks [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] - 1}]
        foreach {most lead} $::clock_gate_lead {
            if {$sinks <= $most} break
        }
        lappend leads [sta::db_to_sta_pin [$inst findITerm CLK]] $lead
    }
    return $leads
}

proc apply_clock_gate_leads {} {
    foreach {pin lead} [clock_gate_leads] { set_clock_latency [expr {-$lead}] $pin }
}

proc remove_clock_gate_leads {} {
    foreach {pin lead} [clock_gate_leads] { unset_clock_latency $pin }
}

# Behind the tree a stage sets ::clock_tree_built first, so that the port
# budgets follow the clock arrivals. Before it, the clock gates take their
# leads, which the timer would apply over a built tree too.
proc load_stage {stage {corners SS}} {
    read_views $corners
    read_db $::build_dir/$stage.odb
    set_mode flow
    read_sdc $::sdc_file
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    } else {
        apply_clock_gate_leads
    }
    set_wire_values
    set_layers
}

# The test modes join the flow's mode, timed at FF only, so that hold
# repair covers them too. Scan capture times the crossings between the
# core and ring domains as paths of clk, and scan shift the chain links of
# the ring domain, which the core clock reaches through the clock mux in
# both. Their port budgets follow the built tree.
proc add_test_modes {} {
    foreach mode {capture shift} {
        read_sdc -mode $mode [file join $::flow_dir constraints $mode.sdc]
        set_mode $mode
        set_propagated_clock [all_clocks]
        define_scene ${mode}_FF -mode $mode -liberty [concat $::libs(FF) $::macro_libs]
    }
    set_mode flow
}

# Extracted parasitics of a stage for every scene, the test modes' scenes
# included, which read_spef leaves unannotated otherwise
proc read_parasitics {stage} {
    foreach scene [sta::scenes] {
        set corner [expr {[string match *FF [$scene name]] ? "FF" : "SS"}]
        read_spef -corner [$scene name] $::build_dir/spef/$stage.$corner.spef
    }
}

# Instances that each step adds are listed by step, for the count of cells
# by class (reports/STAGE.added.tsv)
proc mark_cells {} {
    set ::cells_before [dict create]
    foreach inst [[ord::get_db_block] getInsts] { dict set ::cells_before [$inst getName] 1 }
}

proc note_added_cells {step} {
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $::cells_before $name]} { lappend ::added_cells [list $name $step] }
    }
    mark_cells
}

# Cells that a repair changed: those it resized and those it added, with the
# worst setup slack after it, for reports/STAGE.repairs.txt
proc repair_begin {} {
    set ::masters_before [dict create]
    foreach inst [[ord::get_db_block] getInsts] { dict set ::masters_before [$inst getName] [[$inst getMaster] getName] }
}

proc repair_end {step} {
    set resized 0
    set added 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $::masters_before $name]} {
            incr added
        } elseif {[dict get $::masters_before $name] ne [[$inst getMaster] getName]} {
            incr resized
        }
    }
    set removed [expr {[dict size $::masters_before] + $added - [llength [[ord::get_db_block] getInsts]]}]
    set worst [expr {1e12 * [sta::worst_slack_scene [lindex [sta::scenes] 0] max]}]
    set line [format "%-28s resized %6d  added %6d  removed %6d  worst setup after %8.1f ps" $step $resized $added $removed $worst]
    puts "repair: $line"
    lappend ::repair_lines $line
}

# Setup slack of every endpoint at SS, one line each: register data pins,
# outputs, macro inputs and the enables of the integrated clock gates, whose
# gating checks sign-off times too. Where FF is loaded as well, the worse of
# the two is written, which is SS's at every endpoint that is near failing.
proc setup_endpoints {} {
    set endpoints [concat [all_registers -data_pins] [all_outputs]]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[string match ICG* [$master getName]]} {
            set iterm [$inst findITerm ENA]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend endpoints [sta::db_to_sta_pin $iterm] }
            continue
        }
        if {![$master isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set pin [sta::db_to_sta_pin $iterm]
            if {![get_property $pin is_register_clock]} { lappend endpoints $pin }
        }
    }
    return [lsort -unique $endpoints]
}

proc write_slack {stage} {
    file mkdir $::build_dir/slack
    set endpoints [setup_endpoints]
    set file [open $::build_dir/slack/$stage.tsv w]
    foreach pin [lsort -unique $endpoints] {
        set slack [get_property $pin slack_max]
        if {$slack eq "" || abs($slack) > 1e20} continue
        puts $file "[get_full_name $pin]\t[format %.1f $slack]"
    }
    close $file

    # Hold slack once the tree is built, the worst of the loaded corners and
    # modes
    if {![info exists ::clock_tree_built] || !$::clock_tree_built} return
    set modes {flow}
    foreach scene [sta::scenes] {
        if {[regexp {^(\w+)_FF$} [$scene name] -> mode]} { lappend modes $mode }
    }
    array set hold {}
    foreach mode $modes {
        set_mode $mode
        foreach pin [lsort -unique $endpoints] {
            set slack [get_property $pin slack_min]
            if {$slack eq "" || abs($slack) > 1e20} continue
            set name [get_full_name $pin]
            if {![info exists hold($name)] || $slack < $hold($name)} { set hold($name) $slack }
        }
    }
    set_mode flow
    set file [open $::build_dir/slack/$stage.hold.tsv w]
    foreach name [lsort [array names hold]] { puts $file "$name\t[format %.1f $hold($name)]" }
    close $file
}

# Instances of each threshold flavour, for the SLVT cap
proc write_vt_mix {stage} {
    set counts {R 0 L 0 SL 0}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} { dict incr counts $flavour }
    }
    set total [tcl::mathop::+ {*}[dict values $counts]]
    set file [open $::build_dir/reports/$stage.vt.txt w]
    dict for {flavour count} $counts {
        puts $file [format "%-3s %7d  %5.1f%%" $flavour $count [expr {100.0 * $count / max($total, 1)}]]
    }
    close $file
}

# Worst hold slack in ps over every scene, test modes included
proc worst_hold {} {
    set worst 1e30
    foreach scene [sta::scenes] {
        set worst [expr {min($worst, 1e12 * [sta::worst_slack_scene $scene min])}]
    }
    return $worst
}

# Worst slack in ps of one corner, max for setup and min for hold
proc worst_slack_at {corner side} {
    foreach scene [sta::scenes] {
        if {[$scene name] eq $corner} { return [expr {1e12 * [sta::worst_slack_scene $scene $side]}] }
    }
    error "no corner $corner"
}

# Worst and total setup and hold slack in ps, for each corner of the session
proc report_corner_slack {title channel} {
    foreach scene [sta::scenes] {
        set line [format "%-14s %-7s" $title [$scene name]]
        foreach side {max min} name {setup hold} {
            set worst [expr {1e12 * [sta::worst_slack_scene $scene $side]}]
            set total [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]
            append line [format "  %s wns %8.1f tns %10.1f" $name [expr {min($worst, 0.0)}] $total]
        }
        puts $channel $line
    }
}

# ----------------------------------------------------------------------------
#  Estimate of ruled nets
# ----------------------------------------------------------------------------

# The layout tool's estimate credits a net that carries a routing rule with
# the free track beside it and takes about 14% off its wire capacitance.
# Extraction gives such nets about what the plain layer values give them
# (plan, section 9.3), so every estimate from the global routes is made
# with the rules lifted. Setting a rule makes the tool estimate the net
# again and, inside an incremental route, route it again, so rules are
# lifted and put back outside incremental routes only, and a stage's
# database is written with its rules before its timing is read with them
# lifted.
# The nets' names and rules, as pairs
proc lift_rules {} {
    set lifted {}
    foreach net [[ord::get_db_block] getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule eq "NULL"} continue
        lappend lifted [$net getName] $rule
        $net setNonDefaultRule NULL
    }
    return $lifted
}

# Rules back on the nets of lift_rules that still exist
proc restore_rules {lifted} {
    set block [ord::get_db_block]
    foreach {name rule} $lifted {
        set net [$block findNet $name]
        if {$net ne "NULL"} { $net setNonDefaultRule $rule }
    }
}

# Estimate from the global routes with the rules lifted; returns the
# lifted nets and rules for restore_rules
proc estimate_routes {} {
    set lifted [lift_rules]
    estimate_parasitics -global_routing
    return $lifted
}

# A stage is saved as its database and DEF, then its slack tables and
# reports. A script given as before_timing runs between the two, at the
# global level.
proc save_stage {stage {before_timing ""}} {
    file mkdir $::build_dir/reports
    set file [open $::build_dir/reports/$stage.added.tsv w]
    if {[info exists ::added_cells]} {
        foreach entry $::added_cells { puts $file [join $entry \t] }
    }
    close $file
    set file [open $::build_dir/reports/$stage.repairs.txt w]
    if {[info exists ::repair_lines]} {
        foreach line $::repair_lines { puts $file $line }
    } else {
        puts $file "no repair in this stage"
    }
    close $file
    write_db  $::build_dir/$stage.odb
    write_def $::build_dir/$stage.def
    if {$before_timing ne ""} { uplevel #0 $before_timing }
    write_slack $stage
    file mkdir $::build_dir/reports
    report_checks -path_delay max -group_path_count 5 > $::build_dir/reports/$stage.paths.txt
    report_tns > $::build_dir/reports/$stage.tns.txt
    report_wns >> $::build_dir/reports/$stage.tns.txt
    report_worst_slack -min >> $::build_dir/reports/$stage.tns.txt
    set file [open $::build_dir/reports/$stage.tns.txt a]
    report_corner_slack $stage $file
    close $file
    write_vt_mix $stage
}
