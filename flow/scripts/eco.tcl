# ============================================================================
#  eco.tcl    Timing ECO on the routed block from its extraction
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
load_stage 11_route {SS FF}
add_test_modes
read_parasitics 11_route
set block [ord::get_db_block]
mark_cells

# Database, DEF and a netlist without filler and tap cells
proc write_eco {} {
    set file [open $::build_dir/reports/13_eco.added.tsv w]
    if {[info exists ::added_cells]} {
        foreach entry $::added_cells { puts $file [join $entry \t] }
    }
    close $file
    write_db  $::build_dir/13_eco.odb
    write_def $::build_dir/13_eco.def
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            foreach pattern [concat $::fill_cells $::tap_cell] {
                if {[string match $pattern [$master getName]]} { lappend physical [$master getName] }
            }
        }
    }
    write_verilog -remove_cells [lsort -unique $physical] $::build_dir/13_eco.v
}

report_corner_slack "extracted" stdout
set setup_worst [expr {min([worst_slack_at SS max], [worst_slack_at FF max])}]
set hold_worst [worst_hold]
puts [format "eco: worst setup %.1f ps, worst hold %.1f ps" $setup_worst $hold_worst]

if {$setup_worst >= 0 && $hold_worst >= $hold_target(eco)} {
    puts "eco: nothing violates, the routed block is kept as it is"
    write_eco
    exit 0
}

# ----------------------------------------------------------------------------
#  Cells and nets before the repair
# ----------------------------------------------------------------------------

proc cell_state {inst} {
    list [[$inst getMaster] getName] {*}[$inst getLocation]
}

proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] { format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
    lsort [concat $pins [lmap bterm [$net getBTerms] { $bterm getName }]]
}

array set cell_before {}
foreach inst [$block getInsts] { set cell_before([$inst getName]) [cell_state $inst] }
array set pins_before {}
foreach net [$block getNets] { set pins_before([$net getName]) [net_pins $net] }

# ----------------------------------------------------------------------------
#  Repair
# ----------------------------------------------------------------------------

# Logic is kept as it stands: no pin swaps, copies or removed buffers, so
# each change is a new or resized cell
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $setup_target(eco) -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
note_added_cells "setup repair"
repair_hold $hold_target(eco) $setup_target(eco)
note_added_cells "hold repair"

# Cells that kept their size are locked, so only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists cell_before($name)] || [lindex $cell_before($name) 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# Wires of every net whose pins changed or moved are routed again
set changed_cells 0
array set moved {}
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
        incr rerouted
    }
}
puts "eco: $changed_cells cells new, resized or moved, $rerouted nets routed again"

global_route -end_incremental
detailed_route -output_drc $build_dir/reports/13_eco.drc.rpt -verbose 1
filler_placement $fill_cells
global_connect
check_placement -verbose
write_eco
