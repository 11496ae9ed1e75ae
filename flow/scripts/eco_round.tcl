# ============================================================================
#  eco_round.tcl    Functional ECO round on the routed block
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
set round   $::env(VRD_ECO_ROUND)
set eco_dir $build_dir/eco
set start   [expr {$round == 0 ? $::env(VRD_ECO_START) : "$build_dir/eco_[expr {$round - 1}].odb"}]

read_views {SS FF}
read_db $start
set_mode flow
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_wire_values
set_layers
add_test_modes

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] { format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
    lsort [concat $pins [lmap bterm [$net getBTerms] { $bterm getName }]]
}

proc cell_state {inst} {
    list [[$inst getMaster] getName] {*}[$inst getLocation]
}

# ----------------------------------------------------------------------------
#  Start cells and nets
# ----------------------------------------------------------------------------

# Round 0 records the frozen block's cells and nets. Every later round keeps
# them out of repair as well, so only the patch's own cells and nets change.
if {$round == 0} {
    set file [open $eco_dir/start_cells.txt w]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] in {CORE_SPACER}} continue
        puts $file [$inst getName]
    }
    close $file
    set file [open $eco_dir/start_nets.txt w]
    foreach net [$block getNets] { puts $file [$net getName] }
    close $file
}
array set start_cell {}
foreach name [split [string trim [read [open $eco_dir/start_cells.txt]]] \n] { set start_cell($name) 1 }
array set start_net {}
foreach name [split [string trim [read [open $eco_dir/start_nets.txt]]] \n] { set start_net($name) 1 }

array set cell_before {}
foreach inst [$block getInsts] { set cell_before([$inst getName]) [cell_state $inst] }
array set pins_before {}
foreach net [$block getNets] { set pins_before([$net getName]) [net_pins $net] }

remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
#  Patch
# ----------------------------------------------------------------------------

if {$round == 0} {
    source $::env(VRD_ECO_PATCH)

    # Nets of the new netlist take names of their own, since its numbering
    # overlaps the frozen block's
    array set new_net {}
    set net_count 0
    proc patch_net {reference} {
        lassign $reference side name
        if {$side eq "frozen"} {
            set net [[ord::get_db_block] findNet $name]
            if {$net eq "NULL"} { error "eco: no frozen net $name" }
            return $net
        }
        if {![info exists ::new_net($name)]} {
            set ::new_net($name) [odb::dbNet_create [ord::get_db_block] "eco_net_[incr ::net_count]"]
        }
        return $::new_net($name)
    }

    # Layout names escape the brackets of bus registers, as the frozen
    # block's do
    proc layout_name {name} {
        string map [list "\[" "\\\[" "\]" "\\\]"] $name
    }

    proc place_near {inst x y} {
        $inst setLocation [expr {int($x * $::dbu)}] [expr {int($y * $::dbu)}]
        $inst setPlacementStatus PLACED
    }

    # Copied gates
    set copied 0
    foreach cell $patch_add {
        lassign $cell name master near pins
        set inst [odb::dbInst_create $block [$db findMaster $master] "eco_[string trim $name _]"]
        dict for {pin reference} $pins { [$inst findITerm $pin] connect [patch_net $reference] }
        place_near $inst {*}$near
        incr copied
    }

    # New flops, on their neighbor's clock leaf and scan enable
    array set last_of {}
    set flops {}
    foreach flop $patch_flops {
        lassign $flop name master neighbor_name domain pins
        set name [layout_name $name]
        set neighbor_name [layout_name $neighbor_name]
        set neighbor [$block findInst $neighbor_name]
        set inst [odb::dbInst_create $block [$db findMaster $master] $name]
        dict for {pin reference} $pins { [$inst findITerm $pin] connect [patch_net $reference] }
        foreach pin {CLK SE} { [$inst findITerm $pin] connect [[$neighbor findITerm $pin] getNet] }
        lassign [$neighbor getLocation] x y
        place_near $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
        lappend flops [list $name $neighbor_name $domain]
    }

    # Changed frozen registers take their new next state
    foreach entry $patch_rewire {
        lassign $entry name pin reference
        set iterm [[$block findInst $name] findITerm $pin]
        $iterm disconnect
        $iterm connect [patch_net $reference]
    }

    # Frozen gates that nothing reads any more
    set removed 0
    foreach name $patch_remove {
        odb::dbInst_destroy [$block findInst $name]
        incr removed
    }
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
    }

    # ------------------------------------------------------------------------
    #  Scan links
    # ------------------------------------------------------------------------

    # The element that takes the chain from a flop's output: the next flop's
    # scan input, a lockup latch, a scan output, or a hold buffer in front
    # of one of them
    proc chain_load {net} {
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { return $bterm }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI" || ([string match scan_lockup_* [$inst getName]] && $pin eq "D")} { return $iterm }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match {HB*} [[$inst getMaster] getName]] && ![string match {BUF*} [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [chain_load [$output getNet]] ne ""} { return $iterm }
            }
        }
        return ""
    }

    foreach entry $flops {
        lassign $entry name neighbor domain
        set after [expr {[info exists last_of($neighbor)] ? $last_of($neighbor) : $neighbor}]
        set inst [$block findInst $name]
        set link [[[$block findInst $after] findITerm QN] getNet]
        set load [chain_load $link]
        if {$load eq ""} { error "eco: no scan link leaves $after" }
        set output [[$inst findITerm QN] getNet]
        if {$output eq "NULL"} {
            set output [odb::dbNet_create $block "eco_scan_[incr net_count]"]
            [$inst findITerm QN] connect $output
        }
        $load disconnect
        $load connect $output
        [$inst findITerm SI] connect $link
        set last_of($neighbor) $name
        set inserted_after($name) $after
    }

    # The chains as the scan shift reads them
    set rows {}
    set source [open $::env(VRD_ECO_CHAINS)]
    gets $source header
    while {[gets $source line] >= 0} { lappend rows [split $line \t] }
    close $source
    set file [open $build_dir/reports/scan_chains.tsv w]
    puts $file $header
    array set followers {}
    foreach entry $flops {
        lassign $entry name neighbor domain
        lappend followers($inserted_after($name)) [list $name $domain]
    }
    set position 0
    set chain -1
    proc write_row {file chain name domain} {
        upvar position position
        puts $file "$chain\t$position\t$name\t$domain"
        incr position
        if {[info exists ::followers($name)]} {
            foreach follower $::followers($name) { write_row $file $chain {*}$follower }
        }
    }
    foreach row $rows {
        lassign $row row_chain row_position name domain
        if {$row_chain != $chain} {
            set chain $row_chain
            set position 0
        }
        write_row $file $chain $name $domain
    }
    close $file
    puts [format "eco: %d cells copied, %d flops added, %d frozen cells removed" $copied [llength $flops] $removed]
}

# ----------------------------------------------------------------------------
#  Nets of the patch, the rest kept out of repair
# ----------------------------------------------------------------------------

# A start net is the patch's when round 0 changed its pins. Clock nets never
# are, since the tree may only gain the new flops as sinks.
if {$round == 0} {
    set file [open $eco_dir/patch_nets.txt w]
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || ![info exists start_net($name)]} continue
        if {$pins_before($name) ne [net_pins $net]} { puts $file $name }
    }
    close $file
}
array set patch_net {}
foreach name [split [string trim [read [open $eco_dir/patch_nets.txt]]] \n] { set patch_net($name) 1 }
set held 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial]} continue
    if {[info exists start_net($name)] && ![info exists patch_net($name)] || [$net getSigType] eq "CLOCK"} {
        $net setDoNotTouch 1
        incr held
    }
}
foreach inst [$block getInsts] {
    if {[info exists start_cell([$inst getName])]} { $inst setDoNotTouch 1 }
}
puts "eco: [array size patch_net] start nets of the patch, $held nets kept out of repair"

# ----------------------------------------------------------------------------
#  Timing of the last round's extraction
# ----------------------------------------------------------------------------

# A round after the first starts from the extraction of the round before.
# Where that meets the targets, the round changes nothing.
if {$round > 0} {
    read_parasitics eco_[expr {$round - 1}]

    # Every loaded driver must carry extracted values
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set missing {}
    foreach line [split $annotation \n] {
        set pin [get_pins -quiet [string trim $line]]
        if {[llength $pin] != 1} continue
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend missing [get_full_name $pin] }
    }
    if {[llength $missing]} { error "eco round $round: [llength $missing] loaded drivers lack extracted parasitics: [lrange $missing 0 4]" }
    set setup_worst [expr {min([worst_slack_at SS max], [worst_slack_at FF max])}]
    set hold_worst [worst_hold]
    puts [format "eco round %d: extracted worst setup %.1f ps, worst hold %.1f ps" $round $setup_worst $hold_worst]
    if {$setup_worst >= $setup_goal && $hold_worst >= $hold_target(eco)} {
        puts "eco round $round: the targets are met, nothing to repair"
        set file [open $eco_dir/met w]
        puts $file "round [expr {$round - 1}] setup $setup_worst hold $hold_worst"
        close $file
        exit 0
    }
    if {$round == $::env(VRD_ECO_LAST)} {
        puts "eco round $round: the targets are still missed after the last round"
        exit 1
    }
} else {
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
#  Legal places, repair
# ----------------------------------------------------------------------------

proc legalize {} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![info exists ::start_cell([$inst getName])] || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
}

mark_cells
if {$round == 0} {
    legalize
    estimate_parasitics -placement
    repair_design
    note_added_cells "eco design repair"
}
report_corner_slack "eco round $round before repair" stdout
repair_timing -setup -setup_margin $setup_goal -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
note_added_cells "eco setup repair"
unset_dont_use $hold_buffers
repair_timing -hold -hold_margin $hold_target(groute) -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
set_dont_use $hold_buffers
note_added_cells "eco hold repair"
legalize
report_corner_slack "eco round $round after repair" stdout

# ----------------------------------------------------------------------------
#  Route of the changed nets
# ----------------------------------------------------------------------------

array set moved {}
set changed_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists cell_before($name)] || $cell_before($name) ne [cell_state $inst]} {
        set moved($name) 1
        incr changed_cells
    }
}
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set touched [expr {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
        if {[info exists moved([[$iterm getInst] getName])]} { set touched 1 }
    }
    if {$touched && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    if {$touched} { incr rerouted }
}
puts "eco round $round: $changed_cells cells new or moved, $rerouted nets routed again"

global_route -end_incremental
detailed_route -output_drc $build_dir/reports/eco_$round.drc.rpt -verbose 1

foreach net [$block getNets] { $net setDoNotTouch 0 }
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
filler_placement $fill_cells
global_connect
check_placement -verbose

set file [open $build_dir/reports/eco_$round.added.tsv w]
if {[info exists ::added_cells]} {
    foreach entry $::added_cells { puts $file [join $entry \t] }
}
close $file
write_db  $build_dir/eco_$round.odb
write_def $build_dir/eco_$round.def

# Netlist without filler and tap cells
set physical {}
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        foreach pattern [concat $fill_cells $tap_cell] {
            if {[string match $pattern [$master getName]]} { lappend physical [$master getName] }
        }
    }
}
write_verilog -remove_cells [lsort -unique $physical] $build_dir/eco_$round.v

# ----------------------------------------------------------------------------
#  Cells of the round's block
# ----------------------------------------------------------------------------

set counts [dict create placed 0 hold 0 flops 0 new 0 tap 0 fill 0 macro 0]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        dict incr counts macro
    } elseif {[string match TAPCELL* $master]} {
        dict incr counts tap
    } elseif {[regexp {^(FILLER|DECAP)} $master]} {
        dict incr counts fill
    } else {
        dict incr counts placed
        if {[regexp {^HB[0-9]xp67_} $master]} { dict incr counts hold }
        if {[regexp {^(SDF|DFF)} $master]} { dict incr counts flops }
        if {![info exists start_cell([$inst getName])]} { dict incr counts new }
    }
}
set file [open $build_dir/reports/eco_$round.cells.txt w]
dict for {class count} $counts { puts $file [format "%-8s %7d" $class $count] }
close $file
puts "eco round $round: [dict get $counts placed] placed cells, [dict get $counts hold] hold cells, [dict get $counts new] not in the frozen block"
