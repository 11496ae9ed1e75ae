# ============================================================================
#  scan_stitch.tcl    Scan chains stitched by placement
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
load_stage 6_place
mark_cells

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
#  Clock domain of each flop
# ----------------------------------------------------------------------------

# A clock net belongs to the ring domain when its driver chain, through
# buffers, inverters and clock gates, reaches the ring clock mux.
array set domain_of_net {}
proc net_domain {net} {
    if {[info exists ::domain_of_net($net)]} { return $::domain_of_net($net) }
    set domain core
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[regexp {u_ring_clock_mux} [$driver getName]]} {
            set domain ring
        } else {
            foreach input [$driver getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getMTerm] getName] in {A CLK}} {
                    set domain [net_domain [$input getNet]]
                }
            }
        }
    }
    set ::domain_of_net($net) $domain
    return $domain
}

set flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    lappend flops [list $inst $x $y [net_domain [[$inst findITerm CLK] getNet]]]
}
set count [llength $flops]

# ----------------------------------------------------------------------------
#  Chains
# ----------------------------------------------------------------------------

# Equal counts in stripes from west to east. Ring-domain flops, which sit
# in the south strip, open the chain behind scan_in, and a lockup latch
# passes the chain on to the core flops. Within a stripe the west half of
# those climbs and the east half descends, so the tail also sits at the
# south edge and every scan output is driven from the core clock.
set by_x [lsort -real -index 1 $flops]
set chains {}

# A synchronizer's first stage must feed its second stage alone, so it
# never stands last ahead of a lockup latch or a scan output: the last
# entry that is no first stage moves to the end
proc meta_not_last {order} {
    if {![llength $order] || ![regexp {meta} [[lindex $order end 0] getName]]} { return $order }
    set plain [lsearch -all -not -regexp [lmap entry $order { [lindex $entry 0] getName }] {meta}]
    if {![llength $plain]} { error "scan: a chain part holds only synchronizer first stages" }
    set index [lindex $plain end]
    return [concat [lreplace $order $index $index] [list [lindex $order $index]]]
}

proc is_meta {entry} {
    regexp {meta} [[lindex $entry 0] getName]
}

set rings {}
set cores {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {($chain * $count) / $scan_chains}]
    set last [expr {(($chain + 1) * $count) / $scan_chains - 1}]
    set stripe [lrange $by_x $first $last]
    lappend rings [lsort -real -index 1 [lsearch -all -inline -index 3 $stripe ring]]
    lappend cores [lsearch -all -inline -index 3 $stripe core]
}

# The ring part of a chain ends ahead of a lockup latch, so it must end on
# a flop that is no synchronizer's first stage. Where the part holds only
# first stages, a plain ring flop is taken from the nearest chain that has
# two of them, which moves one flop between chains.
for {set pass 0} {$pass < 2} {incr pass} {
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set ring [lindex $rings $chain]
        if {![llength $ring] || ![is_meta [lindex $ring end]]} continue
        set plain [lsearch -all [lmap entry $ring { is_meta $entry }] 0]
        if {[llength $plain]} {
            set index [lindex $plain end]
            lset rings $chain [concat [lreplace $ring $index $index] [list [lindex $ring $index]]]
            continue
        }
        for {set distance 1} {$distance < $scan_chains} {incr distance} {
            set donor ""
            foreach other [list [expr {$chain - $distance}] [expr {$chain + $distance}]] {
                if {$other < 0 || $other >= $scan_chains} continue
                set donor_ring [lindex $rings $other]
                set donor_plain [lsearch -all [lmap entry $donor_ring { is_meta $entry }] 0]
                if {[llength $donor_plain] >= 2} { set donor $other; break }
            }
            if {$donor eq ""} continue
            set index [lindex $donor_plain 0]
            lset rings $chain [concat $ring [list [lindex $donor_ring $index]]]
            lset rings $donor [lreplace $donor_ring $index $index]
            break
        }
        if {[is_meta [lindex $rings $chain end]]} { error "scan: chain $chain ends its ring part on a synchronizer's first stage" }
    }
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set core [lindex $cores $chain]
    set half [expr {[llength $core] / 2}]
    set order [concat \
        [lindex $rings $chain] \
        [lsort -real -increasing -index 2 [lrange $core 0 [expr {$half - 1}]]] \
        [lsort -real -decreasing -index 2 [lrange $core $half end]]]
    lappend chains [meta_not_last $order]
}

proc output_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

set lockups 0
set report [open $build_dir/reports/scan_chains.tsv w]
puts $report "chain\tposition\tinstance\tdomain"
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set previous [port_net "scan_in\[$chain\]"]
    set previous_domain [lindex $chains $chain 0 3]
    set previous_inst ""
    set position 0
    foreach entry [lindex $chains $chain] {
        lassign $entry inst x y domain

        # A lockup latch, open while the launching clock is low, holds the
        # data for half a cycle where the chain passes between the domains
        if {$domain ne $previous_domain && $previous_inst ne ""} {
            set latch [odb::dbInst_create $block [$db findMaster $lockup_latch] "scan_lockup_${chain}_$position"]
            [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
            [$latch findITerm D] connect $previous
            set previous [odb::dbNet_create $block "scan_lockup_${chain}_${position}_q"]
            [$latch findITerm Q] connect $previous
            $latch setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
            $latch setPlacementStatus PLACED
            incr lockups
        }

        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [output_net [$inst findITerm QN] "scan_${chain}_$position"]
        set previous_domain $domain
        set previous_inst $inst
        puts $report "$chain\t$position\t[$inst getName]\t$domain"
        incr position
    }

    # The tail replaces the constant that drives scan_out in the RTL
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set constant [$bterm getNet]
    $bterm disconnect
    $bterm connect $previous
    if {$constant ne "NULL" && [llength [$constant getBTerms]] == 0} {
        set loads 0
        foreach iterm [$constant getITerms] { if {[$iterm isInputSignal]} { incr loads } }
        if {$loads == 0} {
            foreach iterm [$constant getITerms] { odb::dbInst_destroy [$iterm getInst] }
            odb::dbNet_destroy $constant
        }
    }
}
close $report
global_connect
note_added_cells scan

set lengths [lmap chain $chains { llength $chain }]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts [format "scan: %d flops in %d chains of %d to %d, %d lockup latches" $count $scan_chains $shortest $longest $lockups]

estimate_parasitics -placement
save_stage 7_scan_stitch
write_verilog $build_dir/7_scan_stitch.v
