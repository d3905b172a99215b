# ============================================================================
# own_clock_slew_open.sdc : clock slew case without a clock-path limit
# ============================================================================

set core_period 714

create_clock -name clk -period $core_period [get_ports clk]
set_input_delay  100 -clock clk [get_ports a]
set_output_delay 100 -clock clk [get_ports z]
