# Vitreous-DPD sign-off limits
kind = "block"
kit = "asap7"

# Planned size: twice the estimate of about 52,000 cells, a ceiling
cells = 104000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# SRAM power as the specification takes it
[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeregfile_128x64 = 2.5

# Clocks: setup uncertainty 3% of each period, hold uncertainty 10 ps
[[timing.clock]]
name = ["core_clk"]
modes = ["f1", "f2"]
period_ns = 1.01725
uncertainty_ns = [0.010, 0.03052]

[[timing.clock]]
name = ["ref_clk", "ref_clk_out"]
modes = ["f1"]
period_ns = 2.0345
uncertainty_ns = [0.010, 0.06104]

[[timing.clock]]
name = ["ref_clk", "ref_clk_out"]
modes = ["f2"]
period_ns = 4.069
uncertainty_ns = [0.010, 0.12208]

[[timing.clock]]
name = ["orx_clk"]
modes = ["f1"]
period_ns = 2.0345
uncertainty_ns = [0.010, 0.06104]

[[timing.clock]]
name = ["orx_clk"]
modes = ["f2"]
period_ns = 4.069
uncertainty_ns = [0.010, 0.12208]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.3]

# Any clock derived from scan_clk behind the test muxes
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.3]

# Reference tap and branch select, timed from the forwarded ref_clk_out pin
[[timing.port]]
name = ["ref_tap_*"]
modes = ["f1", "f2"]
input_pct = [0, 40]
against = "pin"

[[timing.port]]
name = ["tap_sel*"]
modes = ["f1", "f2"]
output_pct = [0, 45]
against = "pin"

# Observation port, source-synchronous with orx_clk
[[timing.port]]
name = ["orx_data*", "orx_valid"]
modes = ["f1", "f2"]
input_pct = [0, 35]
against = "pin"

# Command and response streams, from across the die
[[timing.port]]
name = ["s_axis_*", "m_axis_*"]
modes = ["f1", "f2"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

# Any other timed port in the functional modes
[[timing.port]]
name = ["*"]
modes = ["f1", "f2"]
input_pct = [0, 50]
output_pct = [0, 50]

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Throughput: 16 branches refreshed in under 1.3 ms at 983.04 MHz
[[goal]]
figure = "bench_refresh_cycles"
max = 1277951

# Outline at RTL freeze: the 2:1 L at 54% starting utilization,
# W 322.70 um by H 161.35 um
[[goal]]
figure = "die_area_um2"
min = 52000
max = 52100
