# ============================================================================
#  extract.tcl    OpenRCX extraction of a routed stage, one SPEF a corner
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
set stage $::env(VRD_STAGE)
set spef_dir $build_dir/spef
file mkdir $spef_dir

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $build_dir/$stage.def

# The rules and the technology LEF give no via resistance. Each cut takes the
# kit's own value from the layer RC, which is in kilohms.
set source [open $tech_dir/rc.tcl]
foreach line [split [read $source] \n] {
    if {[regexp {^set_layer_rc -via (V[0-9]+) -resistance (\S+)} $line -> cut kilohms]} {
        [[ord::get_db_tech] findLayer $cut] setResistance [expr {1000.0 * $kilohms}]
    }
}
close $source

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules

# The kit's rules hold a single model, so SS and FF get the same extraction
foreach corner {SS FF} {
    write_spef $spef_dir/$stage.$corner.spef
}
