# ============================================================================
#  make_tech.tcl    Technology set-up generated from the installed kit
# ============================================================================
#
# tclsh flow/tech/make_tech.tcl PLATFORM_DIR OUT_DIR LOGIC_VT...

lassign $argv platform out
set logic_vts [lrange $argv 2 end]
file mkdir $out

proc vt_tag {vt} { string map {LVT L RVT R SLVT SL} $vt }

proc kit_file {path} {
    if {![file exists $path]} { error "kit file missing: $path" }
    return $path
}

# ----------------------------------------------------------------------------
#  Libraries and views
# ----------------------------------------------------------------------------

set lib_dir $platform/lib/NLDM
set corners {SS TT FF}
set families {AO INVBUF OA SIMPLE SEQ}
set stamps {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}

# Every flavour is read: the wrappers instantiate RVT cells, and the clock
# tree takes LVT and SLVT whatever the logic uses.
set vts {LVT RVT SLVT}

foreach corner $corners {
    set libs($corner) {}
    foreach vt $vts {
        foreach family $families {
            set name asap7sc7p5t_${family}_${vt}_${corner}_nldm_[dict get $stamps $family].lib
            if {$family ne "SEQ"} { append name .gz }
            lappend libs($corner) [kit_file $lib_dir/$name]
        }
    }
}

set macros {fakeram7_256x256 fakeram7_128x64 fakeram_256x64}
set macro_libs [lmap macro $macros { kit_file $lib_dir/$macro.lib }]
set macro_lefs [lmap macro $macros { kit_file $platform/lef/$macro.lef }]
set tech_lef [kit_file $platform/lef/asap7_tech_1x_201209.lef]
set cell_lefs [lmap vt $vts { kit_file $platform/lef/asap7sc7p5t_28_[vt_tag $vt]_1x_220121a.lef }]

# ----------------------------------------------------------------------------
#  Cells barred from synthesis and repair
# ----------------------------------------------------------------------------

# Each entry: pattern, then the reason
set dont_use {
    DFFHQx4_*     "Q-output flop with no scan twin"
    DFFLQx4_*     "Q-output flop with no scan twin"
    DFFASRHQNx1_* "asynchronous set and reset, which the design never uses and scan cannot replace"
    SDF*          "scan flops come only from the scan swap after the floorplan"
    DHL*          "latches come only from the lockup insertion"
    DLL*          "latches come only from the lockup insertion"
    ICG*          "clock gates are instantiated in the RTL, never inferred"
    *xp33_*       "drive too weak for SS slews across a 290 um block"
    CKINVDC*      "reserved for the clock tree"
    BUFx24_*      "reserved for the clock tree"
    BUFx16f_*     "reserved for the clock tree"
}

# Flavours left out of the logic mix, which synthesis bars
set logic_dont_use {}
foreach vt $vts {
    if {$vt ni $logic_vts} { lappend logic_dont_use *_ASAP7_75t_[vt_tag $vt] }
}

# ----------------------------------------------------------------------------
#  Clock cells
# ----------------------------------------------------------------------------

set clock_buffers {}
set clock_inverters {}
set clock_gates {}
foreach vt {LVT SLVT} {
    set tag [vt_tag $vt]
    foreach size {8 12f 16f 24} { lappend clock_buffers BUFx${size}_ASAP7_75t_$tag }
    foreach size {8 10 12 16 20} { lappend clock_inverters CKINVDCx${size}_ASAP7_75t_$tag }
    foreach size {1 2 3 4 5} { lappend clock_gates ICGx${size}_ASAP7_75t_$tag }
}

# ----------------------------------------------------------------------------
#  Layer RC
# ----------------------------------------------------------------------------

# Via resistance comes from the kit's estimates, because the rules and the
# technology LEF hold none. Extraction takes the same values.
set rc_lines {}
set source [open [kit_file $platform/setRC.tcl]]
foreach line [split [read $source] \n] {
    if {[regexp {^set_layer_rc -via V[0-9]+ } $line]} { lappend rc_lines $line }
}
close $source

# Track pitch of each routing layer
set source [open $tech_lef]
set layer ""
foreach line [split [read $source] \n] {
    if {[regexp {^\s*LAYER (M[0-9]+)\s*$} $line -> layer]} continue
    if {[regexp {^\s*END (\S+)} $line -> name] && $name eq $layer} { set layer "" }
    if {$layer eq ""} continue
    if {[regexp {^\s*PITCH ([0-9.]+)(?: ([0-9.]+))? ;} $line -> first second]} {
        set pitch($layer) [expr {$second eq "" ? $first : min($first, $second)}]
    }
}
close $source

# Tables of the extraction rules, each a list of rows {spacing coupling
# fringe resistance}. The key is the metal, the metal right below (0 for the
# substrate) and the metal right above (0 for none): "4 3 5" is M4 between M3
# and M5. Resistance tables go under "4 res".
set source [open [kit_file $platform/rcx_patterns.rules]]
set table ""
foreach line [split [read $source] \n] {
    if {[regexp {^Metal ([0-9]+) OVER ([0-9]+)(?: UNDER ([0-9]+))?$} $line -> metal below above]} {
        set table [list $metal $below [expr {$above eq "" ? 0 : $above}]]
    } elseif {[regexp {^Metal ([0-9]+) UNDER ([0-9]+)$} $line -> metal above]} {
        set table [list $metal 0 $above]
    } elseif {[regexp {^Metal ([0-9]+) RESOVER 0$} $line -> metal]} {
        set table [list $metal res]
    } elseif {[regexp {^Metal } $line]} {
        set table ""
    } elseif {[regexp {^DIST count [0-9]+ width (\S+)} $line -> width] && $table ne ""} {
        set rules($table) {}
        set rule_width($table) $width
    } elseif {[regexp {^END DIST} $line]} {
        set table ""
    } elseif {$table ne "" && [llength $line] == 4} {
        lappend rules($table) $line
    }
}
close $source

proc rules_table {key} {
    if {![info exists ::rules($key)] || ![llength $::rules($key)]} {
        error "no table for metal [lindex $key 0] ([lrange $key 1 end]) in the extraction rules"
    }
    return $::rules($key)
}

# Capacitance in fF/um of a wire between two neighbours at a spacing in um,
# interpolated between the rows of one table. Each row holds the coupling
# and the fringe of one side in pF/um.
proc table_capacitance {key spacing} {
    set side {}
    foreach row [lsort -real -index 0 [rules_table $key]] {
        lassign $row distance coupling fringe
        set value [expr {1000.0 * ($coupling + $fringe)}]
        if {$distance >= $spacing} {
            if {![llength $side]} { return [expr {2.0 * $value}] }
            lassign $side near near_value
            set share [expr {($spacing - $near) / ($distance - $near)}]
            return [expr {2.0 * ($near_value + $share * ($value - $near_value))}]
        }
        set side [list $distance $value]
    }
    return [expr {2.0 * [lindex $side 1]}]
}

# OpenRCX counts only routed metal as a wire's surroundings. The layers
# next to a wire are taken as half filled, so each of the four cases (metal
# below or not, metal above or not) counts for a quarter. M1 has only the
# substrate below.
proc wire_capacitance {metal spacing} {
    set values {}
    foreach below [expr {$metal > 1 ? [list 0 [expr {$metal - 1}]] : 0}] {
        foreach above [list 0 [expr {$metal + 1}]] {
            lappend values [table_capacitance [list $metal $below $above] $spacing]
        }
    }
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Resistance in kohm/um of a wire at the routing width
proc wire_resistance {metal} {
    return [lindex [rules_table [list $metal res]] 0 3]
}

# Signal wires are taken with a neighbour on every second track on each
# side, as in a half-filled layer, and their capacitance is then scaled by
# 0.97. The routed layers of the block are 7 to 25% filled, and unscaled
# the global-route estimate read the long wires of the bank read paths
# about 10% heavier than extraction (mean error -8.5 ps over the 1,000
# worst endpoints of two placements). Scaled by about 0.91 and 0.93 it
# read them lighter (+8 and +5.6 ps), and at 0.96 three placements read
# +3.9, -1.3 and +5.8 ps. 0.97 brings their mean to about zero. With the
# full repair at global route five placements read +5.2 to +5.7 ps, and
# 0.99 raised that to +6.6 ps and the placed cells by 2,700 (run R22), so
# the bias is the repair's and the factor stays. Clock wires keep one more
# track clear, since the clock tree's rule doubles their spacing, and are
# not scaled.
set capacitance_scale 0.97
foreach number {1 2 3 4 5 6 7} {
    set width $rule_width([list $number 0 0])
    set signal_spacing [expr {2 * $pitch(M$number) - $width}]
    set clock_spacing [expr {3 * $pitch(M$number) - $width}]
    set resistance [wire_resistance $number]
    lappend rc_lines [format "set_layer_rc -layer M%d -resistance %.5g -capacitance %.5g" \
        $number $resistance [expr {$capacitance_scale * [wire_capacitance $number $signal_spacing]}]]
    set clock_rc(M$number) [list $resistance [wire_capacitance $number $clock_spacing]]
}

# M8 and M9 carry only the grid, but the drop analysis stops without their
# resistance
foreach number {8 9} {
    lappend rc_lines [format "set_layer_rc -layer M%d -resistance %.5g" $number [wire_resistance $number]]
}

# ----------------------------------------------------------------------------
#  Output
# ----------------------------------------------------------------------------

set file [open $out/tech.tcl w]
puts $file "# Generated by flow/tech/make_tech.tcl from $platform"
puts $file "set tech_lef   [list $tech_lef]"
puts $file "set cell_lefs  [list $cell_lefs]"
puts $file "set macro_lefs [list $macro_lefs]"
foreach corner $corners { puts $file "set libs($corner) [list $libs($corner)]" }
puts $file "set macro_libs [list $macro_libs]"
puts $file "set dont_use   [list [dict keys $dont_use]]"
puts $file "set logic_vts  [list $logic_vts]"
puts $file "set logic_dont_use [list $logic_dont_use]"
puts $file "set clock_buffers   [list $clock_buffers]"
puts $file "set clock_inverters [list $clock_inverters]"
puts $file "set clock_gates     [list $clock_gates]"
puts $file "set tap_cell     TAPCELL_ASAP7_75t_R"
puts $file "set site         asap7sc7p5t"
puts $file "set signal_layers {M2 M7}"
puts $file "set clock_layers  {M4 M7}"
puts $file "set grid_layers   {M8 M9}"
puts $file "set tracks_tcl   [list [kit_file $platform/openRoad/make_tracks.tcl]]"
puts $file "set rcx_rules    [list [kit_file $platform/rcx_patterns.rules]]"
puts $file "set klayout_tech [list [kit_file $platform/KLayout/asap7.lyt]]"
puts $file "set cell_gds     [list [lmap vt $vts { kit_file $platform/gds/asap7sc7p5t_28_[vt_tag $vt]_220121a.gds }]]"
close $file

set file [open $out/rc.tcl w]
puts $file "# Generated by flow/tech/make_tech.tcl from $platform"
foreach line $rc_lines { puts $file $line }
puts $file "set_wire_rc -signal -layers {M2 M3}"
lassign $clock_rc(M5) resistance capacitance
puts $file [format "set_wire_rc -clock -resistance %.5g -capacitance %.5g" $resistance $capacitance]
close $file

set file [open $out/dont_use.txt w]
foreach {pattern reason} $dont_use { puts $file [format "%-14s %s" $pattern $reason] }
close $file

set file [open $out/tech.mk w]
puts $file "TECH_LEF   := $tech_lef"
puts $file "CELL_LEFS  := $cell_lefs"
puts $file "MACRO_LEFS := $macro_lefs"
foreach corner $corners { puts $file "LIBS_$corner := $libs($corner)" }
puts $file "MACRO_LIBS := $macro_libs"
puts $file "RCX_RULES  := $platform/rcx_patterns.rules"
puts $file "KLAYOUT_TECH := $platform/KLayout/asap7.lyt"
puts $file "CELL_GDS   := [lmap vt $vts { kit_file $platform/gds/asap7sc7p5t_28_[vt_tag $vt]_220121a.gds }]"
puts $file "DONT_USE   := [dict keys $dont_use]"
puts $file "LOGIC_DONT_USE := $logic_dont_use"
close $file
