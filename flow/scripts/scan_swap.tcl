# ============================================================================
#  scan_swap.tcl    Plain flops swapped for their scan twins
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
load_stage 4_grid

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]

# The twin has the same clock, data and output pins. Its scan input takes
# the data net until stitching, so the flop behaves alike whatever scan_en.
set swapped 0
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $scan_swap $plain]} continue
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        set iterm [$inst findITerm $pin]
        dict set nets $pin [$iterm getNet]
    }
    odb::dbInst_destroy $inst

    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_swap $plain]] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$twin findITerm $pin] connect $net }
    }
    [$twin findITerm SI] connect [dict get $nets D]
    [$twin findITerm SE] connect $scan_enable
    incr swapped
}
global_connect
puts "scan swap: $swapped flops"

set left {}
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} { lappend left [$inst getName] }
}
if {[llength $left]} { error "flops without a scan twin: [lrange $left 0 9]" }

save_stage 5_scan_swap
