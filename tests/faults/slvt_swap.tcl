# ============================================================================
#  slvt_swap.tcl    A deliberate test bug, too many SLVT cells
# ============================================================================

# RVT logic cells of the routed block are swapped for their SLVT twins, in
# database order, until SLVT is five points over its limit. Only the
# masters change, so the parasitics still fit. The routed target check
# must fail on the Vt mix.

source [file join [file dirname [info script]] .. .. flow scripts common.tcl]
read_views
read_db $build_dir/final/vrd.odb
set db [ord::get_db]

set logic 0
set slvt 0
set candidates {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_ANTENNACELL}} continue
    incr logic
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    } elseif {[regexp {^(.*)_ASAP7_75t_R$} [$master getName] -> base]} {
        set twin [$db findMaster ${base}_ASAP7_75t_SL]
        if {$twin ne "NULL"} { lappend candidates $inst $twin }
    }
}

set wanted [expr {int(ceil(($slvt_limit + 5) / 100.0 * $logic))}]
set swapped 0
foreach {inst twin} $candidates {
    if {$slvt >= $wanted} break
    $inst swapMaster $twin
    incr slvt
    incr swapped
}
if {$slvt < $wanted} { error "only $slvt of $wanted SLVT cells reached" }

write_db $build_dir/final/vrd.odb
puts [format "fault: %d RVT cells swapped to SLVT, now %d of %d logic cells (%.1f%%)" \
    $swapped $slvt $logic [expr {100.0 * $slvt / $logic}]]
