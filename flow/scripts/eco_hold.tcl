# ============================================================================
#  eco_hold.tcl    Hold repair of a metal ECO round with spare buffers
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
set stage $::env(VRD_STAGE)
set target $::env(VRD_ECO_HOLD_TARGET)
load_stage $stage {SS FF}
add_test_modes
read_parasitics $stage
set block [ord::get_db_block]

# Ends under the target in any mode at FF, the worst first
set ends {}
foreach mode {flow capture shift} {
    set_mode $mode
    foreach path [find_timing_paths -path_delay min -scenes [expr {$mode eq "flow" ? "FF" : "${mode}_FF"}] \
                      -slack_max $target -group_path_count 1000 -endpoint_path_count 1] {
        set pin [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {![dict exists $ends $pin] || $slack < [dict get $ends $pin]} { dict set ends $pin $slack }
    }
}
set_mode flow
puts "eco hold: [dict size $ends] ends under $target ps"
if {![dict size $ends]} {
    error "eco hold: no end is under the hold target, so the round before missed setup alone, which spare delay cannot mend"
}

# Free spare buffers: input on their group's tie net, output open
set free {}
foreach cell [$block getInsts] {
    if {![string match spare_*_buf [$cell getName]]} continue
    set input [[$cell findITerm A] getNet]
    if {$input eq "NULL" || ![string match *_low [$input getName]] || [[$cell findITerm Y] getNet] ne "NULL"} continue
    lappend free $cell
}

proc touch {object} {
    if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend ::untouched $object
    }
}

# Each end takes the nearest free buffer in front of it, on a net of its own,
# where its setup slack at SS can pay for the buffer: one spare buffer and
# its wires took 41 ps at SS on a scan input of vrd_1200 (run R38)
set setup_cost 60.0

# A buffer further than a region's group spacing away costs more wire than
# the setup slack allows: with no such limit a round took buffers 312 um
# away and left an end 674 ps short (run R38)
set reach 30000
set untouched {}
set touched {}
set used {}
set index 0
set order {}
dict for {pin slack} $ends { lappend order [list $slack $pin] }
foreach pair [lsort -real -index 0 $order] {
    set pin [lindex $pair 1]
    set setup [get_property [get_pins $pin] slack_max]
    if {$setup < $setup_cost} {
        puts [format "eco hold: %s %.1f ps left, its setup slack %.1f ps cannot pay for a buffer" $pin [dict get $ends $pin] $setup]
        continue
    }
    regexp {^(.*)/([^/]+)$} $pin -> instance pin_name
    set term [[$block findInst $instance] findITerm $pin_name]
    set old [$term getNet]
    lassign [[$block findInst $instance] getLocation] x y
    set best ""
    set best_distance 1e30
    foreach cell $free {
        lassign [$cell getLocation] cell_x cell_y
        set distance [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
        if {$distance < $best_distance} {
            set best $cell
            set best_distance $distance
        }
    }
    if {$best eq "" || $best_distance > $reach} {
        puts [format "eco hold: %s %.1f ps left, no free spare buffer within %.0f um" $pin [dict get $ends $pin] [expr {$reach / 1000.0}]]
        continue
    }
    set free [lsearch -all -inline -not -exact $free $best]

    touch $best
    touch $old
    set tie [[$best findITerm A] getNet]
    touch $tie
    set net [odb::dbNet_create $block eco_hold_${stage}_$index]
    $net setSigType SIGNAL
    incr index
    $term disconnect
    $term connect $net
    [$best findITerm A] disconnect
    [$best findITerm A] connect $old
    [$best findITerm Y] connect $net
    lappend touched [$old getName] [$net getName] [$tie getName]
    lappend used [$best getName]
    puts [format "eco hold: %s %.1f ps, %s at %.1f um" $pin [dict get $ends $pin] [$best getName] [expr {$best_distance / 1000.0}]]
}

if {![llength $used]} {
    error "eco hold: no end under the hold target can take a buffer"
}
foreach name [lsort -unique $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
foreach object $untouched {
    $object setDoNotTouch 1
}

set out $::env(VRD_ECO_OUT)
set file [open $out.touched w]
puts $file [join [lsort -unique $touched] \n]
close $file
set file [open $out.used w]
foreach name $used { puts $file "$name -" }
close $file
set marks [open $out.marks w]
foreach cell [$block getInsts] {
    if {[$cell isDoNotTouch]} { puts $marks "instance [$cell getName]" }
}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} { puts $marks "net [$net getName]" }
}
close $marks
write_def $out.def
