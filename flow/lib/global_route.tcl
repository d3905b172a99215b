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
# Macro pin edges
# ----------------------------------------------------------------------------

# The register file macros stop their M4 obstruction short of their pins,
# and their supply stripes end 24 nm from each pin. The router then drops
# vias onto the pins and breaks spacing to the stripes. Their obstruction
# is widened over the pins in the session's library, as the RAM macro's
# already is, so that the pins are entered along M4 from outside. It ends
# one spacing past the outer pins, clear of the macro stacked next to it.
set pin_layer [[[ord::get_db] getTech] findLayer $pin_layer_horizontal]
set spacing   [$pin_layer getSpacing]
set widened   {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {![$master isBlock]} {
            continue
        }
        set pin_bottom ""
        set pin_top    ""
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$box getTechLayer] eq $pin_layer} {
                        set pin_bottom [expr {$pin_bottom eq "" ? [$box yMin] : min($pin_bottom, [$box yMin])}]
                        set pin_top    [expr {$pin_top eq "" ? [$box yMax] : max($pin_top, [$box yMax])}]
                    }
                }
            }
        }
        set obstruction_edge ""
        foreach box [$master getObstructions] {
            if {[$box getTechLayer] eq $pin_layer} {
                set low [$box xMin]
                set obstruction_edge [expr {$obstruction_edge eq "" ? $low : min($obstruction_edge, $low)}]
            }
        }
        if {$obstruction_edge eq "" || $obstruction_edge <= 0 || $pin_bottom eq ""} {
            continue
        }
        odb::dbBox_create $master $pin_layer 0 [expr {$pin_bottom - $spacing}] \
            $obstruction_edge [expr {$pin_top + $spacing}]
        lappend widened [$master getName]
    }
}
puts "route: M4 obstruction widened over the pins of [join $widened {, }]"

# ----------------------------------------------------------------------------
# Global routes
# ----------------------------------------------------------------------------

foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The router accepts a little overflow where tracks are still free, so the
# stage reads its congestion report and stops on any gcell whose usage is
# above its capacity. Gcells listed as exactly full are counted apart.
proc congested_gcells {report} {
    set over 0
    set full 0
    if {[file exists $report]} {
        set stream [open $report]
        while {[gets $stream line] >= 0} {
            if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} {
                if {$usage > $capacity} {
                    incr over
                } else {
                    incr full
                }
            }
        }
        close $stream
    }
    return [list $over $full]
}

# A trial may report overflow and go on (ROUTE_OVERFLOW=report), so that it
# still yields a repaired and routed layout to measure. A release build stops.
proc overflow_stops {} {
    if {[info exists ::env(ROUTE_OVERFLOW)] && $::env(ROUTE_OVERFLOW) eq "report"} {
        puts "route: overflow reported, not stopping (ROUTE_OVERFLOW=report)"
        return 0
    }
    return 1
}

file delete $report_dir.first.congestion.rpt
global_route -verbose -congestion_iterations 100 -congestion_report_file $report_dir.first.congestion.rpt
lassign [congested_gcells $report_dir.first.congestion.rpt] overflow full
puts "route: $overflow gcells over capacity, $full full, at the first global route"
if {$overflow > 0 && [overflow_stops]} {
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

# Repair skips the nets of a port under case analysis, and hold repair has
# buffered the scan_en tree since placement, so the case is lifted here too.
record_repairs start
unset_case_analysis [get_ports $scan_enable_port]
repair_design
set_case_analysis 0 [get_ports $scan_enable_port]
record_repairs repair_design

repair_timing -setup -setup_margin $route_setup_margin
record_repairs repair_timing_setup

# Slack beyond the margin goes back to leakage, as after the tree
repair_timing -recover_power 100 -setup_margin $route_setup_margin

unset_case_analysis [get_ports $scan_enable_port]
repair_timing -hold -hold_margin $hold_margin -setup_margin $route_setup_margin
set_case_analysis 0 [get_ports $scan_enable_port]
record_repairs repair_timing_hold

detailed_placement
check_placement -verbose
global_connect
file delete $report_dir.congestion.rpt
global_route -end_incremental -verbose -congestion_report_file $report_dir.congestion.rpt
lassign [congested_gcells $report_dir.congestion.rpt] overflow full
puts "route: $overflow gcells over capacity, $full full, after repair"
if {$overflow > 0 && [overflow_stops]} {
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
# Estimate for correlation
# ----------------------------------------------------------------------------

# The parasitics and lengths by layer of these routes, which the correlation
# with sign-off extraction reads. The estimate is written once per corner,
# with the same wires in both, so the slow corner's copy alone is kept.
estimate_parasitics -global_routing -spef_file $report_dir.spef
file rename -force ${report_dir}_slow.spef $report_dir.spef
file delete ${report_dir}_fast.spef
report_wire_length -net [get_nets *] -global_route -verbose -file $report_dir.length.txt

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set routes_kept 1
source [file dirname [info script]]/report.tcl
