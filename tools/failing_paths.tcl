# ============================================================================
# failing_paths.tcl : setup endpoints of a stage by time spent
# ============================================================================

# A layout tool session on a stage database, with the routed parasitics
# where PATHS_SPEF names them and the global-route estimate otherwise. The
# table lists the worst late path of every end under PATHS_SLACK_MAX ps.
set corners {slow}
source [file dirname [info script]]/../flow/lib/load.tcl
source $::env(FLOW_BLOCK)/clock.tcl

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

if {[info exists ::env(PATHS_SPEF)] && $::env(PATHS_SPEF) ne ""} {
    read_spef $::env(PATHS_SPEF)
} else {
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -global_routing
}

report_worst_slack -max -digits 1
report_failing_paths -format tsv -bits -slack_max $::env(PATHS_SLACK_MAX) -file $::env(PATHS_OUT)
