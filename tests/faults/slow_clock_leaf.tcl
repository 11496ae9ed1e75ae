# ============================================================================
#  slow_clock_leaf.tcl    A deliberate test bug, one slow clock leaf
# ============================================================================

# The buffer of the core clock tree that drives the most registers is
# swapped for the kit's slowest hold buffer, which has the same pins. Its
# registers are then clocked late, which the routed target check must
# find as too much insertion and skew.

source [file join [file dirname [info script]] .. .. flow scripts common.tcl]
read_views
read_db $build_dir/final/vrd.odb
set block [ord::get_db_block]

# Buffers below the clk pin, through buffers, inverters and clock gates
set pending [list [[$block findBTerm clk] getNet]]
set buffers {}
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|CKINV|ICG)} $master]} continue
        if {[regexp {^BUF} $master]} { lappend buffers $inst }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
    }
}

set leaf ""
set most 0
foreach buffer $buffers {
    set registers 0
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} { incr registers }
    }
    if {$registers > $most} {
        set leaf $buffer
        set most $registers
    }
}
if {$leaf eq ""} { error "no clock buffer drives a register" }

set slow [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]
set was [[$leaf getMaster] getName]
$leaf swapMaster $slow
write_db $build_dir/final/vrd.odb
puts "fault: [$leaf getName] ($was, $most registers) swapped for [$slow getName]"
