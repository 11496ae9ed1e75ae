# ============================================================================
#  handoff.tcl    Abstract LEF of the final block
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
set out $::env(VRD_HANDOFF)
file mkdir $out

read_views
read_db $build_dir/final/vrd.odb

write_abstract_lef $out/vrd.lef
