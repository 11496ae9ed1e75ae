# ============================================================================
#  eco_metal.tcl    Metal patch applied to the start block
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_views
read_db $::env(VRD_ECO_START)
source $::env(VRD_METAL_PATCH)
set block [ord::get_db_block]

# Spares, revision ties and their nets are dont_touch. Each object loses
# the mark while its pins move and gets it back before the block is written.
set untouched {}

proc touch {object} {
    if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend ::untouched $object
    }
}

proc pin_of {instance pin} {
    set cell [$::block findInst $instance]
    if {$cell eq "NULL"} {
        error "eco metal: no instance $instance"
    }
    touch $cell
    set term [$cell findITerm $pin]
    if {$term eq "NULL"} {
        error "eco metal: $instance has no pin $pin"
    }
    return $term
}

proc net_of {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $net setSigType SIGNAL
    }
    touch $net
    return $net
}

proc move_pin {instance pin name} {
    set term [pin_of $instance $pin]
    if {[$term getNet] ne "NULL"} {
        touch [$term getNet]
        $term disconnect
    }
    $term connect [net_of $name]
}

# Revision bits
foreach move $metal_revision {
    lassign $move from to pin net
    set term [pin_of $from [expr {$pin eq "H" ? "L" : "H"}]]
    touch [$term getNet]
    $term disconnect
    move_pin $to $pin $net
    puts "eco metal: $net from $from to $to"
}

# Spare gates, off their group's tie net
foreach cell $metal_cells {
    lassign $cell spare group pins
    dict for {pin net} $pins {
        move_pin $spare $pin $net
    }
}

# Spare flops, and the link after each into the next flop's scan path
foreach flop $metal_flops {
    lassign $flop spare group pins relink
    dict for {pin net} $pins {
        move_pin $spare $pin $net
    }
    move_pin {*}$relink [dict get $pins QN]
}

foreach rewire $metal_rewires {
    lassign $rewire instance pin net
    move_pin $instance $pin $net
}

foreach open $metal_opened {
    lassign $open instance pin
    set term [pin_of $instance $pin]
    touch [$term getNet]
    $term disconnect
}

# Every touched net is routed again, and a net left without pins goes
set destroyed 0
set removed 0
foreach name $metal_touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco metal: touched net $name is missing"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        set untouched [lsearch -all -inline -not -exact $untouched $net]
        odb::dbNet_destroy $net
        incr removed
    }
}
foreach object $untouched {
    $object setDoNotTouch 1
}

# The DEF carries no dont_touch, so the marks go beside it
set marks [open $::env(VRD_ECO_OUT).marks w]
foreach cell [$block getInsts] {
    if {[$cell isDoNotTouch]} { puts $marks "instance [$cell getName]" }
}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} { puts $marks "net [$net getName]" }
}
close $marks
puts "eco metal: [llength $metal_touched] touched nets, $destroyed wires destroyed, $removed nets without pins removed"

# The nets to route: the touched nets that still have pins
set routed [open $::env(VRD_ECO_OUT).touched w]
foreach name $metal_touched {
    if {[$block findNet $name] ne "NULL"} { puts $routed $name }
}
close $routed

write_db $::env(VRD_ECO_OUT).odb
write_def $::env(VRD_ECO_OUT).def

# Netlist without filler and tap cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        foreach pattern [concat $::fill_cells $::tap_cell] {
            if {[string match $pattern [$master getName]]} { lappend physical [$master getName] }
        }
    }
}
write_verilog -remove_cells [lsort -unique $physical] $::env(VRD_ECO_OUT).v
