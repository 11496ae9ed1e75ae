# ============================================================================
#  vrd_timing.sdc    Clocks, ports and exceptions of vrd, ps and fF
# ============================================================================
#
# Sourced by flow.sdc, func.sdc, shift.sdc and abstract.sdc, which set
# vrd_mode to func or shift and vrd_case_analysis to 1 where test_mode and
# scan_en are held.

if {![info exists vrd_mode]} { set vrd_mode func }
if {![info exists vrd_case_analysis]} { set vrd_case_analysis 0 }

proc vrd_ports {direction patterns} {
    get_ports -quiet -filter "direction == $direction" $patterns
}

# ----------------------------------------------------------------------------
#  Clocks
# ----------------------------------------------------------------------------

# Speed grade: vrd, 1.05 GHz, or vrd_1200, 1.2 GHz. A sign-off mode file
# may name it; in the flow it comes from the build's environment.
if {![info exists vrd_grade]} {
    set vrd_grade [expr {[info exists ::env(VRD_GRADE)] ? $::env(VRD_GRADE) : "vrd"}]
}
set func_period [dict get {vrd 952 vrd_1200 833} $vrd_grade]

if {$vrd_mode eq "shift"} {
    set core_period 10000
} else {
    set core_period $func_period
}
set ring_period 8000

create_clock -name clk      -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set setup_uncertainty 30
set hold_uncertainty  8
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold  $hold_uncertainty  [all_clocks]

# ----------------------------------------------------------------------------
#  Modes
# ----------------------------------------------------------------------------

# In shift the clock mux hands the ring domain the core clock, so the ring
# ports are timed against clk.
if {$vrd_mode eq "shift"} {
    set ring_port_clock clk
    set ring_capture_period $core_period
} else {
    set ring_port_clock ring_clk
    set ring_capture_period $ring_period
}

# Functional mode holds both test inputs low, shift mode holds both high
if {$vrd_case_analysis} {
    set test_level [expr {$vrd_mode eq "shift" ? 1 : 0}]
    set_case_analysis $test_level [get_ports test_mode]
    set_case_analysis $test_level [get_ports scan_en]
}

# ----------------------------------------------------------------------------
#  Drivers, loads and derates
# ----------------------------------------------------------------------------

# A block's timing views are written without port drivers, since the top
# brings its own. A driver left in would be counted into every arc.
if {![info exists vrd_port_drivers] || $vrd_port_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

set_load 5.0  [all_outputs]
set_load 10.0 [vrd_ports output desc_*]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macros have typical views only
foreach macro {fakeram7_256x256 fakeram7_128x64 fakeram_256x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# ----------------------------------------------------------------------------
#  Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival $ring_port_clock]

# Bitmap link
set bitmap_budget 380
set_input_delay  {*}$core_outside -max $bitmap_budget [vrd_ports input  bitmap_*]
set_input_delay  {*}$core_outside -min 0   [vrd_ports input  bitmap_*]
set_output_delay {*}$core_outside -max $bitmap_budget [vrd_ports output bitmap_*]
set_output_delay {*}$core_outside -min 0   [vrd_ports output bitmap_*]

# Descriptor link
set_input_delay  {*}$core_outside -max 475 [vrd_ports input  desc_*]
set_input_delay  {*}$core_outside -min 0   [vrd_ports input  desc_*]
set_output_delay {*}$core_outside -max 475 [vrd_ports output desc_*]
set_output_delay {*}$core_outside -min 0   [vrd_ports output desc_*]

# Register ring
set_input_delay  {*}$ring_outside -max 3600 [vrd_ports input  {ring_in_* ring_out_*}]
set_input_delay  {*}$ring_outside -min 0    [vrd_ports input  {ring_in_* ring_out_*}]
set_output_delay {*}$ring_outside -max 3600 [vrd_ports output {ring_in_* ring_out_*}]
set_output_delay {*}$ring_outside -min 0    [vrd_ports output {ring_in_* ring_out_*}]

# Scan, at 40% of the core period
set scan_budget [expr {0.4 * $core_period}]
set_input_delay  {*}$core_outside -max $scan_budget [vrd_ports input  {scan_in* scan_en}]
set_input_delay  {*}$core_outside -min 0            [vrd_ports input  {scan_in* scan_en}]
set_output_delay {*}$core_outside -max $scan_budget [vrd_ports output scan_out*]
set_output_delay {*}$core_outside -min 0            [vrd_ports output scan_out*]

# Resets, bounded below
set_input_delay {*}$core_outside 0 [get_ports rst_n]
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]

# ----------------------------------------------------------------------------
#  Exceptions
# ----------------------------------------------------------------------------

# rst_n is asynchronous to clk and enters only the core reset synchronizer,
# so it is bounded to one core period and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n is asynchronous and enters only the ring reset synchronizer
# and the core domain's synchronizer of it, so it is bounded to one period
# of the ring domain and has no hold check.
set_max_delay $ring_capture_period -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# In functional mode the core and ring clocks are asynchronous. Every
# crossing is a synchronized handshake or a snapshot held stable until it is
# acknowledged, so each is bounded to one core period and has no hold check.
if {$vrd_mode eq "func"} {
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
    set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
}
