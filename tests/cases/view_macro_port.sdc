# ============================================================================
# view_macro_port.sdc : one clock, budgets on every port
# ============================================================================

create_clock -name clk -period 714 [get_ports clk]
set_input_delay  285 -clock clk [get_ports {write_enable read_address*}]
set_output_delay 285 -clock clk [get_ports {first_bit held_bit}]
