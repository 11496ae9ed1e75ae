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

proc read_views {} {
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $::macro_lefs] { read_lef $lef }
    foreach lib [concat $::libs(SS) $::macro_libs] { read_liberty $lib }
}

proc set_wire_values {} {
    source $::tech_dir/rc.tcl
    set_dont_use $::dont_use
}

proc set_layers {} {
    set_routing_layers -signal [join $::signal_layers -] -clock [join $::clock_layers -]
}

proc load_stage {stage} {
    read_views
    read_db $::build_dir/$stage.odb
    read_sdc $::sdc_file
    set_wire_values
    set_layers
}

# Setup slack of every endpoint at SS, one line each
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

proc save_stage {stage} {
    write_db  $::build_dir/$stage.odb
    write_def $::build_dir/$stage.def
    write_slack $stage
    file mkdir $::build_dir/reports
    report_checks -path_delay max -group_path_count 5 > $::build_dir/reports/$stage.paths.txt
    report_tns > $::build_dir/reports/$stage.tns.txt
    report_wns >> $::build_dir/reports/$stage.tns.txt
    report_worst_slack -min >> $::build_dir/reports/$stage.tns.txt
    write_vt_mix $stage
}
