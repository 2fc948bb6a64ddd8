# Port budgets of the block at the wrapper

# The caller sets ref_divide (2 in F1, 4 in F2) and the block's mean
# register clock arrivals core_reference and orx_reference (ps), from which
# the block's own constraints count the stream, reset and scan budgets.
# The model's arcs count from its clock pins, so those budgets are moved by
# the same latency here.

set_units -time ps -capacitance fF

# Operating mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# core_clk
set core_period 1017.25
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# ref_clk_out, derived through the model's arc from core_clk
set ref_period [expr {$ref_divide * $core_period}]
create_generated_clock -name ref_clk_out -divide_by $ref_divide -master_clock core_clk \
    -source [get_ports core_clk] [get_pins u_block/ref_clk_out]
set_clock_uncertainty -setup [expr {0.03 * $ref_period}] [get_clocks ref_clk_out]
set_clock_uncertainty -hold 10 [get_clocks ref_clk_out]

# orx_clk
set orx_period [expr {$ref_divide * $core_period}]
create_clock -name orx_clk -period $orx_period [get_ports orx_clk]
set_clock_uncertainty -setup [expr {0.03 * $orx_period}] [get_clocks orx_clk]
set_clock_uncertainty -hold 10 [get_clocks orx_clk]

set_propagated_clock [all_clocks]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Command and response streams
set stream_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast m_axis_tready}]
set stream_outputs [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast s_axis_tready}]
set_input_delay -clock core_clk -max [expr {$core_reference + 560}] $stream_inputs
set_input_delay -clock core_clk -min $core_reference $stream_inputs
set_output_delay -clock core_clk -max [expr {560 - $core_reference}] $stream_outputs
set_output_delay -clock core_clk -min [expr {-$core_reference}] $stream_outputs

# Reference tap and branch select, counted from the ref_clk_out pin
set_input_delay -clock ref_clk_out -max [expr {0.40 * $ref_period}] [get_ports {ref_tap_data* ref_tap_valid}]
set_input_delay -clock ref_clk_out -min 0 [get_ports {ref_tap_data* ref_tap_valid}]
set_output_delay -clock ref_clk_out -max [expr {0.45 * $ref_period}] [get_ports tap_sel*]
set_output_delay -clock ref_clk_out -min 0 [get_ports tap_sel*]

# Observation port, counted from the orx_clk pin
set_input_delay -clock orx_clk -max [expr {0.35 * $orx_period}] [get_ports {orx_data* orx_valid}]
set_input_delay -clock orx_clk -min 0 [get_ports {orx_data* orx_valid}]

# Resets and test ports, half of their clock's period
set core_half [expr {0.5 * $core_period}]
set_input_delay -clock core_clk -max [expr {$core_reference + $core_half}] [get_ports {core_rst_n scan_in* scan_clk}]
set_input_delay -clock core_clk -min $core_reference [get_ports {core_rst_n scan_in* scan_clk}]
set_output_delay -clock core_clk -max [expr {$core_half - $core_reference}] [get_ports scan_out*]
set_output_delay -clock core_clk -min [expr {-$core_reference}] [get_ports scan_out*]
set_input_delay -clock orx_clk -max [expr {$orx_reference + 0.5 * $orx_period}] [get_ports orx_rst_n]
set_input_delay -clock orx_clk -min $orx_reference [get_ports orx_rst_n]

# orx_rst_n crossing into core_clk
# The block bounds the path into its core_clk reset synchronizer by one
# orx_clk period without clock latency and has no hold check on it.
set_max_delay $orx_period -ignore_clock_latency -from [get_ports orx_rst_n] -to [get_clocks core_clk]
set_false_path -hold -from [get_ports orx_rst_n] -to [get_clocks core_clk]
