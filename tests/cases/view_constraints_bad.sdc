# ============================================================================
# view_constraints_bad.sdc : output port without a budget
# ============================================================================
current_design view_case
create_clock -name clk -period 714.0000 [get_ports {clk}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {data_reg/CLK}] [get_ports {data_in}]
set_input_delay 285.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {data_reg/CLK}] [get_ports {data_in}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {data_reg/CLK}] [get_ports {data_out}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
