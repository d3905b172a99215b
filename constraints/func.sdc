# ============================================================================
# func.sdc : lamphuna_maa functional mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The core period of the speed grade, 667 ps (1.5 GHz) unless the build
# sets another in CORE_PERIOD_PS
set core_period    667
if {[info exists ::env(CORE_PERIOD_PS)]} {
    set core_period $::env(CORE_PERIOD_PS)
}
set tick_period    10000
set crossing_bound $core_period

create_clock -name clk      -period $core_period [get_ports clk]
create_clock -name tick_clk -period $tick_period [get_ports tick_clk]

set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Every pin of the clock trees, at every corner (Lamphuna-MAA Floorplan, section 7.2)
set clock_transition 80
set_max_transition $clock_transition -clock_path [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift is off in functional mode, so the flops take D and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off in functional mode, so every flop is reset through its reset synchronizer.
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Macros with a typical view only
foreach macro {fakeregfile_128x64 fakeram7_128x64 fakeregfile_32x46} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set tick_edge [at_mean_arrival tick_clk]

set core_half_period [expr {0.5 * $core_period}]
set tick_half_period [expr {0.5 * $tick_period}]

# ----------------------------------------------------------------------------
# West: request in, re-replication out
# ----------------------------------------------------------------------------

set west_inputs  [get_ports {request_valid request_data* replicate_ready}]
set west_outputs [get_ports {request_ready replicate_valid replicate_data*}]

set_input_delay  {*}$core_edge -max 285               $west_inputs
set_input_delay  {*}$core_edge -min 0                 $west_inputs
set_output_delay {*}$core_edge -max 285               $west_outputs
set_output_delay {*}$core_edge -min 0                 $west_outputs

# ----------------------------------------------------------------------------
# South: ACK/NACK lanes
# ----------------------------------------------------------------------------

set south_inputs  [get_ports {lane*_valid lane*_data*}]
set south_outputs [get_ports lane*_ready]

set_input_delay  {*}$core_edge -max 390               $south_inputs
set_input_delay  {*}$core_edge -min 0                 $south_inputs
set_output_delay {*}$core_edge -max 390               $south_outputs
set_output_delay {*}$core_edge -min 0                 $south_outputs

# ----------------------------------------------------------------------------
# North: replies
# ----------------------------------------------------------------------------

set north_inputs  [get_ports reply_ready]
set north_outputs [get_ports {reply_valid reply_data*}]

set_input_delay  {*}$core_edge -max 320               $north_inputs
set_input_delay  {*}$core_edge -min 0                 $north_inputs
set_output_delay {*}$core_edge -max 320               $north_outputs
set_output_delay {*}$core_edge -min 0                 $north_outputs

# ----------------------------------------------------------------------------
# East: test ports
# ----------------------------------------------------------------------------

set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_in  "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_test_inputs  [get_ports [concat scan_en test_mode $core_scan_in]]
set core_test_outputs [get_ports $core_scan_out]
set tick_test_inputs  [get_ports {scan_in[16]}]
set tick_test_outputs [get_ports {scan_out[16]}]

set_input_delay  {*}$core_edge -max $core_half_period $core_test_inputs
set_input_delay  {*}$core_edge -min 0                 $core_test_inputs
set_output_delay {*}$core_edge -max $core_half_period $core_test_outputs
set_output_delay {*}$core_edge -min 0                 $core_test_outputs
set_input_delay  {*}$tick_edge -max $tick_half_period $tick_test_inputs
set_input_delay  {*}$tick_edge -min 0                 $tick_test_inputs
set_output_delay {*}$tick_edge -max $tick_half_period $tick_test_outputs
set_output_delay {*}$tick_edge -min 0                 $tick_test_outputs

# ----------------------------------------------------------------------------
# East: asynchronous resets
# ----------------------------------------------------------------------------

# rst_n and tick_rst_n come from outside unclocked and are asserted without a clock. Bound each to one core period from the pin, so the release reaches its reset synchronizer within a cycle.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n tick_rst_n}]
# The reset synchronizers take the release into their own clock, so the pins need no hold check.
set_false_path -hold -from [get_ports {rst_n tick_rst_n}]

# ----------------------------------------------------------------------------
# Crossings from tick_clk into clk
# ----------------------------------------------------------------------------

# The Gray-coded count enters the first stages of its synchronizer. One core period from launch keeps the sampled bits within one count of each other.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells timer.tick_gray*] -to [get_cells timer.gray_sync.stage1*]
# The synchronizer resolves the count in clk, so these paths need no hold check.
set_false_path -hold -from [get_cells timer.tick_gray*] -to [get_cells timer.gray_sync.stage1*]

# The timer's reset state enters the first stage of its synchronizer. One core period from launch keeps it in step with the count.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells timer.tick_running*] -to [get_cells timer.running_sync.stage1*]
# The synchronizer resolves the reset state in clk, so this path needs no hold check.
set_false_path -hold -from [get_cells timer.tick_running*] -to [get_cells timer.running_sync.stage1*]
