# ============================================================================
#  timing_view.tcl    Liberty view of the final block at one corner
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
set corner $::env(VRD_CORNER)
set out $::env(VRD_HANDOFF)
file mkdir $out

# One corner a session, with that corner's libraries and parasitics only:
# with several loaded, a fast view took the slow clock-to-output. The
# constraints leave the ports undriven, or the driver would be counted into
# every arc.
set ::clock_tree_built 1
set sdc_file [file join $flow_dir constraints abstract.sdc]
load_stage final/vrd $corner
read_spef $out/vrd.$corner.spef

write_timing_model -library_name vrd_$corner -cell_name vrd $out/vrd_$corner.lib
