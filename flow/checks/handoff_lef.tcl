# ============================================================================
#  handoff_lef.tcl    Abstract LEF of the block read as the top would
# ============================================================================

# Run in openroad by handoff_check.py, which names the session's files in a
# settings file
source $::env(VRD_CHECK_SESSION)

read_lef $tech_lef
puts "@@ begin read_lef"
read_lef $block_lef
puts "@@ end read_lef"

# Outline, then one line a pin with its direction, use, layers and shapes
set master [[ord::get_db] findMaster vrd]
if {$master eq "NULL"} { error "no macro vrd in $block_lef" }
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set file [open $out.pins.tsv w]
puts $file "vrd\t[$master getType]\t[expr {[$master getWidth] / double($dbu)}]\t[expr {[$master getHeight] / double($dbu)}]"
foreach mterm [$master getMTerms] {
    set layers {}
    set shapes 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend layers [[$box getTechLayer] getName]
            incr shapes
        }
    }
    puts $file "[$mterm getName]\t[$mterm getIoType]\t[$mterm getSigType]\t[join [lsort -unique $layers] ,]\t$shapes"
}
close $file
puts "@@ done"
