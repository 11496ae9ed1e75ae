# ============================================================================
#  eco_route.tcl    Route of a metal ECO's touched nets alone
# ============================================================================

# The scratch DEF holds every untouched net as special wiring, which both
# routers keep as it is, and the touched nets as its only regular nets
source $::env(VRD_TECH)/tech.tcl
set scratch $::env(VRD_ECO_SCRATCH)
set routed  $::env(VRD_ECO_ROUTED)
set_thread_count 4

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $scratch

# Nets to route
set routable 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr routable }
}
puts "eco route: $routable nets to route"

# ----------------------------------------------------------------------------
#  Route
# ----------------------------------------------------------------------------

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set start [clock milliseconds]
global_route -verbose
detailed_route -output_drc [file rootname $routed].drc.rpt -verbose 1
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]

# Violations, time and memory
set violations [detailed_route_num_drvs]
set peak ""
set status [open /proc/self/status]
foreach line [split [read $status] \n] {
    if {[string match VmHWM:* $line]} { set peak [lrange $line 1 end] }
}
close $status
puts [format "eco route: %d router violations, %.1f s to route, peak memory %s" $violations $seconds $peak]
if {$violations > 0} { error "eco route: $violations router violations, see [file rootname $routed].drc.rpt" }

write_def $routed
