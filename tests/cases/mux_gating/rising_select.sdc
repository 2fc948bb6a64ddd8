# Rising-select case, mode F1

set_units -time ps -capacitance fF

# core_clk
set core_period 1017.25
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# ref_clk, on the mux gate as in the block
create_generated_clock -name ref_clk -divide_by 2 -master_clock core_clk \
    -source [get_pins {u_clock_reset.u_divider.count?0?*/CLK}] [get_pins u_clock_reset.u_mux.u_gate/Y]
set_clock_uncertainty -setup [expr {0.03 * 2 * $core_period}] [get_clocks ref_clk]
set_clock_uncertainty -hold 10 [get_clocks ref_clk]
set_propagated_clock [all_clocks]

# Ports
set_input_delay -clock core_clk 0 [get_ports mode_request]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
