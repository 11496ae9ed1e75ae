# ==============================================================================
#  vrd_metal.limits.toml    Malahide-VRD revision 3 sign-off limits
# ==============================================================================

kind  = "block"
kit   = "asap7"

# Twice the planned 50,000 placed cells, because synthesis settings alone
# move the count by half.
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x256 = 3.0
macro_mw.fakeram7_128x64  = 1.0
macro_mw.fakeram_256x64   = 1.0

# ------------------------------------------------------------------------------
#  Corners
# ------------------------------------------------------------------------------

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

# ------------------------------------------------------------------------------
#  Clocks
# ------------------------------------------------------------------------------

# 1.05 GHz, rounded down to the picosecond
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.952
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["ring_clk"]
modes          = ["func", "shift"]
period_ns      = 8.0
uncertainty_ns = [0.008, 0.030]

# ------------------------------------------------------------------------------
#  Ports
# ------------------------------------------------------------------------------

# Bitmap link from the damage tracker, which abuts the north edge
[[timing.port]]
name      = ["bitmap_*"]
modes     = ["func", "shift"]
input_ns  = [0.0, 0.380]
output_ns = [0.0, 0.380]
against   = "mean"
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# Descriptor link to the codec router, across the die from the east edge
[[timing.port]]
name      = ["desc_*"]
modes     = ["func", "shift"]
input_ns  = [0.0, 0.475]
output_ns = [0.0, 0.475]
against   = "mean"
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

# Register ring, on the ring clock
[[timing.port]]
name      = ["ring_in_*", "ring_out_*"]
modes     = ["func", "shift"]
input_ns  = [0.0, 3.6]
output_ns = [0.0, 3.6]
against   = "mean"
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# Scan data, 40% of the period of the mode's clock
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["func", "shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
against    = "mean"
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5.0

# Clocks, resets and every other port
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# ------------------------------------------------------------------------------
#  Throughput, from the workload run of the testbench
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_classify_cycles"
max    = 2200

[[goal]]
figure = "bench_descriptor_cycles"
max    = 16000

# ------------------------------------------------------------------------------
#  Outline, from the frozen netlist at 54% starting utilization and 1.5:1
# ------------------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
max    = 57200
