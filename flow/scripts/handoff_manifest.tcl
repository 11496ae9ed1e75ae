# ============================================================================
#  handoff_manifest.tcl    Manifest of the hand-off folder
# ============================================================================
#
# tclsh flow/scripts/handoff_manifest.tcl BUILD_DIR TECH_DIR HANDOFF_DIR LAYOUT_TOOL

lassign $argv build_dir tech_dir handoff layout_tool

# Each view: file in the hand-off folder, its source under the build, and
# how it was made
set views [list \
    vrd.gds          $build_dir/final/vrd.gds \
        "copy of the signed-off GDS, streamed from the final DEF with the kit's drawn cells (flow/scripts/merge_gds.py); the SRAM masters are empty cells, since the kit has no drawing of them" \
    vrd.lef          $build_dir/final/vrd.odb \
        "abstract of the final database, write_abstract_lef in $layout_tool (flow/scripts/handoff.tcl)" \
    vrd.v            $build_dir/final/vrd.v \
        "copy of the routed netlist of the ECO stage, without fill, taps or supply connections" \
    vrd.SS.spef      $build_dir/final/vrd.SS.spef \
        "copy of the OpenRCX extraction of the final DEF (flow/scripts/extract.tcl)" \
    vrd.TT.spef      $build_dir/final/vrd.SS.spef \
        "copy of the SS file: the kit's extraction rules hold one model, so every corner has the same extraction" \
    vrd.FF.spef      $build_dir/final/vrd.FF.spef \
        "copy of the FF file, which holds the same extraction as SS" \
    vrd_SS.lib       $build_dir/final/vrd.odb \
        "write_timing_model in $layout_tool, SS libraries and vrd.SS.spef alone, constraints without port drivers (flow/scripts/timing_view.tcl, flow/constraints/abstract.sdc)" \
    vrd_TT.lib       $build_dir/final/vrd.odb \
        "as vrd_SS.lib, with the TT libraries and vrd.TT.spef" \
    vrd_FF.lib       $build_dir/final/vrd.odb \
        "as vrd_SS.lib, with the FF libraries and vrd.FF.spef" \
    vrd_func.sdc     $build_dir/final/vrd.def \
        "write_sdc in openroad after flow/constraints/func.sdc was read on the final DEF with the SPEF of SS, TT and FF and propagated clocks, every port budget resolved to a number and a reference pin (flow/scripts/handoff_sdc.tcl)" \
    vrd_shift.sdc    $build_dir/final/vrd.def \
        "as vrd_func.sdc, from flow/constraints/shift.sdc" \
    tech/tech.tcl    $tech_dir/tech.tcl \
        "copy of the technology set-up of the build (flow/tech/make_tech.tcl): views, libraries, don't-use patterns, clock cells, layers" \
    tech/rc.tcl      $tech_dir/rc.tcl \
        "copy of the per-layer and per-via RC of the build, from the kit's extraction rules (flow/tech/make_tech.tcl)" \
    tech/dont_use.txt $tech_dir/dont_use.txt \
        "copy of the don't-use patterns with their reasons (flow/tech/make_tech.tcl)" \
    tech/cells.tcl   $tech_dir/tech.tcl \
        "cell and layer lists of the build: don't-use, clock, hold, port, scan, tap and fill cells (flow/scripts/handoff_cells.tcl, from tech.tcl and flow/settings.tcl)" \
    margins.rst      $build_dir/reports/margins.rst \
        "copy of the stage margins that make correlation wrote (flow/checks/correlation.py)"]

proc file_md5 {path} {
    lindex [exec md5sum $path] 0
}

set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set commit [exec git -C $root rev-parse --short HEAD]
set state [expr {[string length [exec git -C $root status --porcelain --untracked-files=no]] ? "with uncommitted changes" : "clean"}]

# A file that the list does not name would be handed off unexplained
set listed {MANIFEST.txt}
foreach {view source how} $views { lappend listed $view }
foreach path [glob -nocomplain -directory $handoff -type f * */*] {
    set name [string range $path [string length $handoff/] end]
    if {$name ni $listed} { error "$name in $handoff is no view of the list: remove it" }
}

set file [open $handoff/MANIFEST.txt w]
puts $file "vrd hand-off views"
puts $file ""
puts $file "Written by flow/scripts/handoff_manifest.tcl, scripts of commit $commit ($state)."
puts $file "Signed-off database: $build_dir/final/vrd.odb, md5 [file_md5 $build_dir/final/vrd.odb]"
puts $file ""
puts $file [format "%-18s %11s  %-32s  %s" View Bytes MD5 Source]
foreach {view source how} $views {
    set path $handoff/$view
    if {![file exists $path]} { error "view $view missing from $handoff" }
    puts $file [format "%-18s %11d  %-32s  %s" $view [file size $path] [file_md5 $path] $source]
    puts $file "    $how"
}
close $file
