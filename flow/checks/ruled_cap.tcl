# ============================================================================
#  ruled_cap.tcl    Wire capacitance of ruled and plain nets, estimated twice
# ============================================================================
#
# For the basis of the global-route estimate (plan, section 9.3). One
# session with the slow corner reads the global-route stage and writes,
# for every signal net, whether it carries a routing rule and the length of
# its global route on each layer, from its guides. It then writes the
# estimate from the global routes as SPEF twice: with the rules on the nets,
# which the layout tool credits with the free track beside a ruled net, and
# with the rules lifted, as the flow estimates since then.
# flow/checks/ruled_cap.py joins both with the extracted SPEF of the routed
# stage.
#
# VRD_OUT   folder for the tables

source [file join [file dirname [info script]] .. scripts common.tcl]
set out $::env(VRD_OUT)
file mkdir $out
set ::clock_tree_built 1
load_stage 10_groute SS

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set file [open $out/nets.tsv w]
set ruled 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    set lengths [dict create]
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        dict incr lengths [[$guide getLayer] getName] [expr {max([$box dx], [$box dy])}]
    }
    set fields {}
    dict for {layer length} $lengths { lappend fields [format "%s=%.2f" $layer [expr {$length / double($dbu)}]] }
    set is_ruled [expr {[$net getNonDefaultRule] ne "NULL"}]
    incr ruled $is_ruled
    puts $file "[$net getName]\t$is_ruled\t[join $fields ,]"
}
close $file
if {!$ruled} { error "ruled cap: no net of 10_groute carries a routing rule" }

estimate_parasitics -global_routing -spef_file $out/credited.SS.spef
set lifted [lift_rules]
estimate_parasitics -global_routing -spef_file $out/lifted.SS.spef
restore_rules $lifted
puts "ruled cap: $ruled ruled nets, tables in $out"
