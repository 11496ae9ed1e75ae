# ============================================================================
#  picture.tcl    Picture of a routed DEF, about 1000 pixels wide
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(VRD_DEF)

save_image -width 1000 $::env(VRD_PICTURE)
