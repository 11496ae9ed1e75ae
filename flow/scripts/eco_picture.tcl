# ============================================================================
#  eco_picture.tcl    The ECO's cells on the routed block
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(VRD_DEF)

array set start_cell {}
foreach name [split [string trim [read [open $::env(VRD_START_CELLS)]]] \n] { set start_cell($name) 1 }

proc draw_picture {} {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false

    # Frozen cells drawn plain, the ECO's own highlighted
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] ne "CORE" || [info exists ::start_cell([$inst getName])]} continue
        gui::highlight_inst [$inst getName] 0
    }

    save_image -width 1000 $::env(VRD_PICTURE)
    save_image -area $::env(VRD_AREA) -width 700 $::env(VRD_ZOOM)
}

gui::show draw_picture false
