# ============================================================================
#  picture.tcl    Picture of a routed DEF, about 1000 pixels wide
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(VRD_DEF)

# Display controls exist only in a GUI session, so the drawing runs inside
# one that closes when it is done
proc draw_picture {} {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Labels" visible true

    # Signal wires, faint, without the supply grid and the M8 and M9 straps
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Shape Types/*" visible true
    foreach layer {M2 M3 M4 M5 M6 M7} {
        gui::set_display_controls "Layers/$layer" visible true
        gui::set_display_controls "Layers/$layer" color "#a0c0ff20"
    }

    # Standard cells are too small to be drawn at this scale, so each
    # placed one is highlighted
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE"} { gui::highlight_inst [$inst getName] 5 }
    }

    # Macro names without the escapes and the wrapper's own level, one
    # level of hierarchy a line
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set levels [split [string map {\\ "" .u_macro ""} [$inst getName]] .]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu + 2.5 * ([llength $levels] - 1)}]
        foreach level $levels {
            gui::add_label $x $y $level center white 10
            set y [expr {$y - 5.0}]
        }
    }

    save_image -width 1000 $::env(VRD_PICTURE)
}

gui::show draw_picture false
