# ============================================================================
#  floorplan.tcl    Die, rows, macro placement and pins
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_views
read_verilog $::env(VRD_NETLIST)
link_design vrd
read_sdc $sdc_file
apply_clock_gate_leads
set_wire_values

# ----------------------------------------------------------------------------
#  Outline
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set site_width 0.054
set row_height 0.270

# Taps: two end caps and one tap every tap_distance in each row
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
for {set pass 0} {$pass < 2} {incr pass} {
    set height [expr {sqrt($core_area / $core_aspect)}]
    set width [expr {$core_aspect * $height}]
    set taps [expr {($height / $row_height) * (2 + $width / $tap_distance)}]
    set tap_area [expr {$taps * 0.108 * $row_height}]
    set core_area [expr {($cell_area + $macro_area + $tap_area) / $core_utilization}]
}
set height [expr {sqrt($core_area / $core_aspect)}]
set width [expr {$core_aspect * $height}]
set rows [expr {int(ceil($height / $row_height))}]
set sites [expr {int(ceil($width / $site_width))}]

# The outline was frozen with the RTL, and later netlists keep it
if {[info exists frozen_core_sites]} {
    set sites $frozen_core_sites
    set rows  $frozen_core_rows
}
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]] \
    -core_area [list $core_margin $core_margin [expr {$core_width + $core_margin}] [expr {$core_height + $core_margin}]]
source $tracks_tcl
set_layers

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
file mkdir $build_dir/reports
set file [open $build_dir/reports/2_floorplan.outline.tcl w]
puts $file [list set outline_cells $cell_area]
puts $file [list set outline_macros $macro_area]
puts $file [list set outline_taps $tap_area]
close $file
puts [format "outline: cells %.0f um2, macros %.0f um2, taps %.0f um2, core %.2f x %.2f um" \
    $cell_area $macro_area $tap_area [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]

# ----------------------------------------------------------------------------
#  Macros
# ----------------------------------------------------------------------------

proc find_macro {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp $pattern [string map {\\ ""} [$inst getName]]]} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "macro pattern $pattern matches [llength $found] instances" }
    return [lindex $found 0]
}

proc snap {value grid} { expr {round($value / $grid) * $grid} }

proc put_macro {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# Signal pin shapes of a master, each as layer and box in database units
proc signal_pins {master} {
    set shapes {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    if {![llength $shapes]} { error "[$master getName] has no signal pin shapes" }
    return $shapes
}

# The one edge of a master that every signal pin touches
proc pin_face {master} {
    set faces {east north west south}
    foreach shape [signal_pins $master] {
        lassign $shape layer x0 y0 x1 y1
        set touched {}
        if {$x1 == [$master getWidth]} { lappend touched east }
        if {$y1 == [$master getHeight]} { lappend touched north }
        if {$x0 == 0} { lappend touched west }
        if {$y0 == 0} { lappend touched south }
        set faces [lmap face $faces { if {$face ni $touched} continue; set face }]
    }
    if {[llength $faces] != 1} { error "signal pins of [$master getName] do not share one face" }
    return [lindex $faces 0]
}

# Orientation that turns a master's pin face to the given edge. Only
# mirrors are used, since a quarter turn would leave the pins across the
# direction of their layer.
proc orient_to {master edge} {
    set face [pin_face $master]
    if {$face eq $edge} { return R0 }
    switch "$face $edge" {
        "west east" - "east west" { return MY }
        "south north" - "north south" { return MX }
    }
    error "pins of [$master getName] face $face and cannot be mirrored to face $edge"
}

# Width and height in um
proc footprint {inst} {
    set master [$inst getMaster]
    list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]
}

# A macro's pins lie on the tracks of their layer only when its origin is
# on the track pitch. Half a pitch off, the router found no access point to
# any of them (DRT-0073), so each macro goes down to the pitch below.
proc pin_pitch {master} {
    set layers [lsort -unique [lmap shape [signal_pins $master] { lindex $shape 0 }]]
    if {[llength $layers] != 1} { error "signal pins of [$master getName] lie on [join $layers {, }]" }
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer [lindex $layers 0]]]
    expr {[lindex [$grid getGridPatternY 0] 2] / double($::dbu)}
}

proc below_on_pitch {value pitch} { expr {floor($value / $pitch + 1e-6) * $pitch} }

# Bank k of a side: column k mod 2 (outer, inner), row k div 2 (upper,
# lower). Every bank turns its pin face to the channel of its side.
set channel_edge {west {east west} east {west east}}
array set column_width {west,0 0 west,1 0 east,0 0 east,1 0}
array set bank_height {0 0 1 0}
foreach side {west east} {
    for {set k 0} {$k < 4} {incr k} {
        set column [expr {$k % 2}]
        set inst [find_macro "^u_bank_$side\\..*u_bank\\\[$k\\\]\\..*u_macro\$"]
        set bank($side,$k) $inst
        set orient($side,$k) [orient_to [$inst getMaster] [lindex [dict get $channel_edge $side] $column]]
        lassign [footprint $inst] macro_width macro_height
        set column_width($side,$column) [expr {max($column_width($side,$column), $macro_width)}]
        set bank_height([expr {$k / 2}]) [expr {max($bank_height([expr {$k / 2}]), $macro_height)}]
    }
}

set pitch [pin_pitch [$bank(west,0) getMaster]]
set column_x(west,0) $core_x0
set column_x(west,1) [snap [expr {$core_x0 + $column_width(west,0) + $bank_channel}] $site_width]
set column_x(east,0) [expr {$core_x1 - $column_width(east,0)}]
set column_x(east,1) [snap [expr {$column_x(east,0) - $bank_channel - $column_width(east,1)}] $site_width]
set upper [below_on_pitch [expr {$core_y1 - $bank_height(0)}] $pitch]
# Two pin pitches between stacked banks keep a wire into an upper bank's
# lowest pin clear of the wide obstruction on the pin layer of the bank
# below (72 nm for the kit's 256 x 256 memory)
set lower [below_on_pitch [expr {$upper - $bank_height(1) - 2 * $pitch}] $pitch]

foreach side {west east} {
    for {set k 0} {$k < 4} {incr k} {
        put_macro $bank($side,$k) $column_x($side,[expr {$k % 2}]) [expr {$k < 2 ? $upper : $lower}] $orient($side,$k)
    }
}

# Bitmap buffer at the north centre and video map at the south centre, pins west
set centre [expr {($core_x0 + $core_x1) / 2}]
set buffer [find_macro {^u_bitmap_in\..*u_buffer\..*u_macro$}]
set orientation [orient_to [$buffer getMaster] west]
lassign [footprint $buffer] macro_width macro_height
put_macro $buffer [snap [expr {$centre - $macro_width / 2}] $site_width] \
    [below_on_pitch [expr {$core_y1 - $macro_height}] [pin_pitch [$buffer getMaster]]] $orientation
set map [find_macro {^u_video_map\..*u_map\..*u_macro$}]
set orientation [orient_to [$map getMaster] west]
lassign [footprint $map] macro_width macro_height
put_macro $map [snap [expr {$centre - $macro_width / 2}] $site_width] $lower $orientation

# A hard keep-out of one halo round each macro holds cells off its pins and
# supply straps during global placement as well as in the rows
set halo_dbu [expr {int(round($macro_halo * $dbu))}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
        [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]
}

# ----------------------------------------------------------------------------
#  Pins
# ----------------------------------------------------------------------------

proc port_names {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
    }
    return $names
}

# Clock and core reset at the southwest corner
place_pin -pin_name clk   -layer $pin_layer_v -location [list [expr {$core_x0 + 3.0}] 0] -force_to_die_boundary
place_pin -pin_name rst_n -layer $pin_layer_v -location [list [expr {$core_x0 + 5.0}] 0] -force_to_die_boundary

# Scan heads and tails spread over the south edge, one pair for each chain
# stripe, so that stitching by location keeps every chain short
set stripe [expr {($core_x1 - $core_x0) / $scan_chains}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set x [expr {$core_x0 + ($chain + 0.5) * $stripe}]
    place_pin -pin_name "scan_in\[$chain\]"  -layer $pin_layer_v -location [list [expr {$x - 1.0}] 0] -force_to_die_boundary
    place_pin -pin_name "scan_out\[$chain\]" -layer $pin_layer_v -location [list [expr {$x + 1.0}] 0] -force_to_die_boundary
}

set half_span [expr {$bitmap_pin_span / 2}]
set_io_pin_constraint -pin_names [port_names bitmap_*] \
    -region top:[expr {$centre - $half_span}]-[expr {$centre + $half_span}]
set_io_pin_constraint -pin_names [port_names desc_*] \
    -region right:[expr {$core_y0 + 1.0}]-[expr {$core_y0 + $south_strip - 1.0}]
set_io_pin_constraint -pin_names [concat [port_names ring_*] [port_names scan_en] [port_names test_mode]] \
    -region bottom:[expr {$core_x0 + 20.0}]-[expr {$core_x1 - 20.0}]
place_pins -hor_layers $pin_layer_h -ver_layers $pin_layer_v

# ----------------------------------------------------------------------------
#  Revision ties
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] spares.tcl]
keep_revision_ties

save_stage 2_floorplan
