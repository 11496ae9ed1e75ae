# ============================================================================
#  eco_db.tcl    Database and netlist of a routed metal patch
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(VRD_ECO_DEF)
set block [ord::get_db_block]

# dont_touch marks of the patched start
set marked 0
set source [open $::env(VRD_ECO_MARKS)]
foreach line [split [read $source] \n] {
    if {$line eq ""} continue
    lassign $line kind name
    set object [expr {$kind eq "instance" ? [$block findInst $name] : [$block findNet $name]}]
    if {$object eq "NULL"} {
        error "eco db: $kind $name of the marks is not in the DEF"
    }
    $object setDoNotTouch 1
    incr marked
}
close $source
puts "eco db: $marked dont_touch marks"

write_db $::env(VRD_ECO_OUT).odb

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
