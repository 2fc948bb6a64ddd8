# Vitreous-DPD, mode F2

set_units -time ps -capacitance fF

# Operating mode
# Hold the test muxes on the functional clocks and the scan flops and clock
# gates in capture, because F2 is a functional mode.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# core_clk
set core_period 1017.25
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# ref_clk
# Create the divided clock on the glitch-free mux gate, with the divider's
# own clock pin as its source, so that the latency is traced through the
# divide-by-4 flop alone and not through the mux's enable flops.
# The pattern matches the flop's name with or without escaped brackets,
# since a netlist read by OpenSTA names it with plain ones.
set ref_period [expr {4 * $core_period}]
set ref_gate [get_pins u_clock_reset.u_mux.u_gate/Y]
create_generated_clock -name ref_clk -divide_by 4 -master_clock core_clk \
    -source [get_pins -regexp {u_clock_reset\.u_divider\.count\\?\[1\\?\].*/CLK}] $ref_gate
set_clock_uncertainty -setup [expr {0.03 * $ref_period}] [get_clocks ref_clk]
set_clock_uncertainty -hold 10 [get_clocks ref_clk]

# ref_clk_out, forwarded to the transmit datapath
create_generated_clock -name ref_clk_out -combinational -master_clock ref_clk \
    -source $ref_gate [get_ports ref_clk_out]
set_clock_uncertainty -setup [expr {0.03 * $ref_period}] [get_clocks ref_clk_out]
set_clock_uncertainty -hold 10 [get_clocks ref_clk_out]

# orx_clk, forwarded with the observation data
set orx_period [expr {4 * $core_period}]
create_clock -name orx_clk -period $orx_period [get_ports orx_clk]
set_clock_uncertainty -setup [expr {0.03 * $orx_period}] [get_clocks orx_clk]
set_clock_uncertainty -hold 10 [get_clocks orx_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Observation crossings
# orx_clk is asynchronous to core_clk. The FIFO's Gray write pointer, its
# storage read by the core side and the reset synchronizers are the only
# paths between them, and each is found by its capturing registers. Each
# path is bounded without clock latency and has no hold check. The pointer
# gets one core_clk period, so that its bits arrive within one sample of
# each other.
set fifo u_obs_capture.u_fifo
set pointer_sync [get_cells $fifo.*sync_0*]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks orx_clk] -to $pointer_sync
set_false_path -hold -from [get_clocks orx_clk] -to $pointer_sync

# The storage is written at least two core_clk cycles before its pointer
# passes the synchronizer, so one period bounds its read path.
set read_word [get_cells $fifo.read_data*]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks orx_clk] -to $read_word
set_false_path -hold -from [get_clocks orx_clk] -to $read_word

# orx_rst_n enters the core domain through its own synchronizer. It is held
# for at least 16 orx_clk cycles, so one orx_clk period bounds it beyond its
# own input delay.
set orx_reset_core_sync [get_cells u_clock_reset.u_orx_reset_core_sync.*sync_0*]
set_max_delay $orx_period -ignore_clock_latency -from [get_clocks orx_clk] -to $orx_reset_core_sync
set_false_path -hold -from [get_clocks orx_clk] -to $orx_reset_core_sync

# The core reset enters the orx_clk domain through the orx reset synchronizer.
set orx_reset_sync [get_cells u_clock_reset.u_orx_reset_sync.*sync_0*]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to $orx_reset_sync
set_false_path -hold -from [get_clocks core_clk] -to $orx_reset_sync

# Timing derates
# Cells and wires get 5% on-chip variation. The SRAM macros have a typical
# view only, so they get 10%.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# Command and response streams
# The control fabric is across the die, so both streams get 560 ps each way
# from the mean clock arrival at the registers.
set core_outside [at_mean_arrival core_clk]
set stream_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast m_axis_tready}]
set stream_outputs [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast s_axis_tready}]
set_input_delay {*}$core_outside -max 560 $stream_inputs
set_input_delay {*}$core_outside -min 0 $stream_inputs
set_output_delay {*}$core_outside -max 560 $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs

# Reference tap and branch select, counted from the ref_clk_out pin
set_input_delay -clock ref_clk_out -max [expr {0.40 * $ref_period}] [get_ports {ref_tap_data* ref_tap_valid}]
set_input_delay -clock ref_clk_out -min 0 [get_ports {ref_tap_data* ref_tap_valid}]
set_output_delay -clock ref_clk_out -max [expr {0.45 * $ref_period}] [get_ports tap_sel*]
set_output_delay -clock ref_clk_out -min 0 [get_ports tap_sel*]

# Observation port, counted from the orx_clk pin
set_input_delay -clock orx_clk -max [expr {0.35 * $orx_period}] [get_ports {orx_data* orx_valid}]
set_input_delay -clock orx_clk -min 0 [get_ports {orx_data* orx_valid}]

# Resets and test ports, half of their clock's period
set_input_delay {*}$core_outside -max [expr {0.5 * $core_period}] [get_ports {core_rst_n scan_in* scan_clk}]
set_input_delay {*}$core_outside -min 0 [get_ports {core_rst_n scan_in* scan_clk}]
set_output_delay {*}$core_outside -max [expr {0.5 * $core_period}] [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]
set orx_outside [at_mean_arrival orx_clk]
set_input_delay {*}$orx_outside -max [expr {0.5 * $orx_period}] [get_ports orx_rst_n]
set_input_delay {*}$orx_outside -min 0 [get_ports orx_rst_n]
