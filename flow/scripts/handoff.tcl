# ============================================================================
#  handoff.tcl    Abstract and constraints of the final block
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
set out $::env(VRD_HANDOFF)
file mkdir $out

set ::clock_tree_built 1
set sdc_file [file join $flow_dir constraints abstract.sdc]
load_stage final/vrd

write_abstract_lef $out/vrd.lef
write_sdc $out/vrd.sdc
