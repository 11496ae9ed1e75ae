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

proc set_wire_values {} {
    source $::tech_dir/rc.tcl
    set_dont_use $::dont_use
}

# Design repair without the hold buffers, which it would otherwise place
# on long wires as the smallest buffers at hand
proc repair_wires {} {
    set_dont_use $::hold_buffers
    repair_design
    unset_dont_use $::hold_buffers
}

proc set_layers {} {
    set_routing_layers -signal [join $::signal_layers -] -clock [join $::clock_layers -]
}

# Behind the tree a stage sets ::clock_tree_built first, so that the port
# budgets follow the clock arrivals
proc load_stage {stage {corners SS}} {
    read_views $corners
    read_db $::build_dir/$stage.odb
    set_mode flow
    read_sdc $::sdc_file
    if {[info exists ::clock_tree_built] && $::clock_tree_built} { set_propagated_clock [all_clocks] }
    set_wire_values
    set_layers
}

# Scan capture as a second mode, timed at FF only, so that hold repair
# covers it too. Its port budgets follow the built tree.
proc add_capture_mode {} {
    read_sdc -mode capture [file join $::flow_dir constraints capture.sdc]
    set_mode capture
    set_propagated_clock [all_clocks]
    define_scene capture_FF -mode capture -liberty [concat $::libs(FF) $::macro_libs]
    set_mode flow
}

# Setup slack of every endpoint at SS, one line each. Where FF is loaded as
# well, the worse of the two is written, which is SS's at every endpoint
# that is near failing.
proc write_slack {stage} {
    file mkdir $::build_dir/slack
    set endpoints [concat [all_registers -data_pins] [all_outputs]]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set pin [sta::db_to_sta_pin $iterm]
            if {![get_property $pin is_register_clock]} { lappend endpoints $pin }
        }
    }
    set file [open $::build_dir/slack/$stage.tsv w]
    foreach pin [lsort -unique $endpoints] {
        set slack [get_property $pin slack_max]
        if {$slack eq "" || abs($slack) > 1e20} continue
        puts $file "[get_full_name $pin]\t[format %.1f $slack]"
    }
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

proc save_stage {stage} {
    write_db  $::build_dir/$stage.odb
    write_def $::build_dir/$stage.def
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
