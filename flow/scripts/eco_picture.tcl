# ============================================================================
#  eco_picture.tcl    The metal ECO's used spares on the block
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(VRD_DEF)

set used [split [string trim [read [open $::env(VRD_ECO_CELLS)]]] \n]
foreach name $used {
    if {[[ord::get_db_block] findInst $name] eq "NULL"} {
        error "eco picture: no instance $name"
    }
}

proc draw_picture {} {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false

    # Start cells drawn plain, the used spares highlighted
    foreach name $::used {
        gui::highlight_inst $name 0
    }

    save_image -width 1000 $::env(VRD_PICTURE)
    save_image -area $::env(VRD_AREA) -width 700 $::env(VRD_ZOOM)
}

gui::show draw_picture false
