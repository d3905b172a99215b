# ============================================================================
# own_clock_slew.sdc : constraints of the clock slew case
# ============================================================================

set core_period 714

create_clock -name clk -period $core_period [get_ports clk]
set_input_delay  100 -clock clk [get_ports a]
set_output_delay 100 -clock clk [get_ports z]

set_max_transition 80 -clock_path [get_clocks clk]
