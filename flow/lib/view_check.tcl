# ============================================================================
# view_check.tcl : port timing that a Liberty view gives
# ============================================================================

read_liberty $::env(VIEW_LIB)
read_verilog $::env(VIEW_WRAPPER)
link_design $::env(VIEW_WRAPPER_TOP)

# The block's own figures are taken without an outside driver, so the
# boundary constraints are read without theirs, and without the block's
# design name, since the wrapper is the design here.
set source [open $::env(VIEW_SDC)]
set boundary $::env(VIEW_PROBE_OUT).sdc
set copy [open $boundary w]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* $line] && ![string match current_design* $line]} {
        puts $copy $line
    }
}
close $source
close $copy
read_sdc $boundary

set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold  0 [all_clocks]
set_input_transition 0 [all_inputs]

# ----------------------------------------------------------------------------
# Probes
# ----------------------------------------------------------------------------

# Output delays are read back from the slack against a zero outside delay,
# since slack is the one path property that every timer gives.
proc worst_path {direction delay port} {
    set paths [find_timing_paths $direction $port -path_delay $delay]
    if {[llength $paths] == 0} {
        error "view_check: no $delay path $direction $port"
    }
    return [lindex $paths 0]
}

set probes [open $::env(VIEW_PROBE_OUT) w]
puts $probes "# view\t$::env(VIEW_LIB)"

foreach probe $::env(VIEW_PROBES) {
    lassign [split $probe :] name clock
    set port [get_ports $name]
    set period [get_property [get_clocks $clock] period]
    if {[get_property $port direction] eq "input"} {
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
