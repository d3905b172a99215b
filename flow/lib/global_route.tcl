# ============================================================================
# global_route.tcl : global routes, repair on them and antennas
# ============================================================================

set corners {slow fast}
source [file dirname [info script]]/load.tcl
source $::env(FLOW_BLOCK)/clock.tcl
source $::env(FLOW_BLOCK)/route.tcl

set report_dir $::env(FLOW_OUT)/reports/$::env(FLOW_STAGE)
set_wire_rc -clock -layer $clock_wire_layer

# ----------------------------------------------------------------------------
# Global routes
# ----------------------------------------------------------------------------

foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The router accepts a little overflow where tracks are still free, so the
# stage counts the gcells in its congestion report and stops on any.
proc overflow_gcells {report} {
    if {![file exists $report]} {
        return 0
    }
    set count 0
    set stream [open $report]
    while {[gets $stream line] >= 0} {
        if {[string match "violation type:*" $line]} {
            incr count
        }
    }
    close $stream
    return $count
}

file delete $report_dir.first.congestion.rpt
global_route -verbose -congestion_iterations 100 -congestion_report_file $report_dir.first.congestion.rpt
set overflow [overflow_gcells $report_dir.first.congestion.rpt]
puts "route: $overflow gcells over capacity at the first global route"
if {$overflow > 0} {
    error "route: global route overflow"
}

# ----------------------------------------------------------------------------
# Constraints on routed wires
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
estimate_parasitics -global_routing
read_sdc $::env(FLOW_SDC)

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

global_route -start_incremental
estimate_parasitics -global_routing

repair_design
repair_timing -setup -setup_margin $route_setup_margin

unset_case_analysis [get_ports $scan_enable_port]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports $scan_enable_port]

detailed_placement
check_placement -verbose
global_connect
file delete $report_dir.congestion.rpt
global_route -end_incremental -verbose -congestion_report_file $report_dir.congestion.rpt
set overflow [overflow_gcells $report_dir.congestion.rpt]
puts "route: $overflow gcells over capacity after repair"
if {$overflow > 0} {
    error "route: global route overflow after repair"
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
set antenna_count [check_antennas -report_file $report_dir.antenna.rpt]
puts "route: $antenna_count antenna violations at global route"

save_stage

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set routes_kept 1
source [file dirname [info script]]/report.tcl
