# ============================================================================
# own_clock_skew.sdc : constraints of the clock skew case
# ============================================================================

set core_period 714

create_clock -name clk -period $core_period [get_ports clk]
set_input_delay  100 -clock clk [get_ports a]
set_output_delay 100 -clock clk [get_ports z]

# Far below any buffer's output slew, so every clock pin is over it
set_max_transition 5 -clock_path [get_clocks clk]
