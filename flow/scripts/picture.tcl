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
        if {[$master getType] ne "CORE"} continue
        gui::highlight_inst [$inst getName] [expr {[string match spare_* [$inst getName]] ? 1 : 5}]
    }

    # Spare groups, each marked by a ring at its centre
    array set group_box {}
    foreach inst [$block getInsts] {
        if {![regexp {^(spare_[a-z]+_\d+)_} [$inst getName] -> group]} continue
        set box [$inst getBBox]
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[info exists group_box($group)]} {
            lassign $group_box($group) x0 y0 x1 y1
            set corners [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        }
        set group_box($group) $corners
    }
    foreach group [array names group_box] {
        lassign $group_box($group) x0 y0 x1 y1
        set x [expr {($x0 + $x1) / 2.0 / $dbu}]
        set y [expr {($y0 + $y1) / 2.0 / $dbu}]
        gui::add_label $x $y "O" center yellow 12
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
