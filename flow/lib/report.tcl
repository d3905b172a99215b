# ============================================================================
# report.tcl : timing, area and congestion of a stage
# ============================================================================

set report_file $::env(FLOW_OUT)/reports/$::env(FLOW_STAGE).rpt
file mkdir [file dirname $report_file]

sta::redirect_file_begin $report_file
puts "stage $::env(FLOW_STAGE)"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    report_clock_skew -digits 1
}
report_design_area
report_cell_usage
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 20 -format end -digits 1
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1
sta::redirect_file_end

# Global routing gives the overflow ahead of the routing stages; its routes
# are not saved.
if {![info exists routes_kept]} {
    global_route -verbose -congestion_report_file $::env(FLOW_OUT)/reports/$::env(FLOW_STAGE).congestion.rpt \
        -allow_congestion
}
