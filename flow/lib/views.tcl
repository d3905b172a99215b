# ============================================================================
# views.tcl : timing view of the routed block, one corner and mode
# ============================================================================

# One corner a session, since with several loaded the view takes the slow
# corner's clock to output at the fast one too.
set corners [list $::env(FLOW_CORNER)]
source [file dirname [info script]]/load.tcl

read_spef $::env(VIEW_SPEF)

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# ----------------------------------------------------------------------------
# Liberty and constraints
# ----------------------------------------------------------------------------

write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name $design $::env(VIEW_LIB)
write_sdc $::env(VIEW_SDC_OUT)

# ----------------------------------------------------------------------------
# Port timing of the block
# ----------------------------------------------------------------------------

# The probes replace the budgets of their ports with zero delays, so they
# run after both views are written. A mode without probes leaves only the
# header.
set probe_list [expr {[info exists ::env(VIEW_PROBES)] ? $::env(VIEW_PROBES) : ""}]
set probes [open $::env(VIEW_PROBE_OUT) w]
puts $probes "# corner\t$::env(FLOW_CORNER)"

foreach clock [expr {$probe_list eq "" ? {} : {clk tick_clk}}] {
    puts $probes "mean_arrival\t$clock\t[format %.2f [mean_clock_arrival $clock]]"
}

# Uncertainty and the outside driver stay out of the figures, as they do
# out of the view.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold  0 [all_clocks]

# Output delays are read back from the slack against a zero outside delay,
# since slack is the one path property that every timer gives.
proc worst_path {direction delay port} {
    set paths [find_timing_paths $direction $port -path_delay $delay]
    if {[llength $paths] == 0} {
        error "views: no $delay path $direction $port"
    }
    return [lindex $paths 0]
}

foreach probe $probe_list {
    lassign [split $probe :] name clock
    set port [get_ports $name]
    set period [get_property [get_clocks $clock] period]
    if {[get_property $port direction] eq "input"} {
        set_input_transition 0 $port
        set_input_delay 0 -clock $clock $port
        set setup [expr {$period - [get_property [worst_path -from max $port] slack]}]
        set hold  [expr {-[get_property [worst_path -from min $port] slack]}]
        puts $probes "port\t$name\t$clock\tsetup\t[format %.2f $setup]"
        puts $probes "port\t$name\t$clock\thold\t[format %.2f $hold]"
    } else {
        set_output_delay 0 -clock $clock $port
        set late  [expr {$period - [get_property [worst_path -to max $port] slack]}]
        set early [get_property [worst_path -to min $port] slack]
        puts $probes "port\t$name\t$clock\tmax_delay\t[format %.2f $late]"
        puts $probes "port\t$name\t$clock\tmin_delay\t[format %.2f $early]"
    }
}

close $probes
