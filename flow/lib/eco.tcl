# ============================================================================
# eco.tcl : repair on the routed database
# ============================================================================

set corners {slow fast}
source [file dirname [info script]]/load.tcl
source $::env(FLOW_BLOCK)/route.tcl
source $::env(FLOW_BLOCK)/eco.tcl

set block      [ord::get_db_block]
set report_dir $::env(FLOW_OUT)/reports/$::env(FLOW_STAGE)
file mkdir [file dirname $report_dir]

# ----------------------------------------------------------------------------
# Routed parasitics
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
foreach corner $corners {
    read_spef -corner $corner $::env(FLOW_SPEF)
}
read_sdc $::env(FLOW_SDC)

set violators_before [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
report_check_types -max_slew -max_capacitance -violators > $report_dir.before.rpt
puts "eco: $violators_before slew and capacitance violators on the routed layout"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Every cell placed so far is locked, so that legalization moves only the
# cells that repair adds, resizes or moves, and the wires of the rest stay.
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
global_route -start_incremental

source [file dirname [info script]]/threshold_recovery.tcl
threshold_recovery $eco_setup_margin

record_repairs start
unset_case_analysis [get_ports $scan_enable_port]
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
record_repairs repair_design

# The electrical repair sizes and buffers nets ahead of set and reset pins
# without a look at the slack that the recovery has left there. An outline
# may repair setup once more (eco_setup_repair, the margin in ps).
if {[info exists eco_setup_repair]} {
    set_case_analysis 0 [get_ports $scan_enable_port]
    repair_timing -setup -setup_margin $eco_setup_repair
    unset_case_analysis [get_ports $scan_enable_port]
    record_repairs repair_timing_setup
}

# A repaired net can speed up a short scan path. Such an end gets a buffer
# ahead of its pin, one a round, since a general hold repair here pads
# thousands of ends that already meet the margin.
set hold_buffer [lindex $::tech(hold_buffers) 0]
for {set round 1} {$round <= $eco_hold_rounds} {incr round} {
    set hold_ends [find_timing_paths -path_delay min -slack_max $eco_hold_margin \
                       -group_path_count 1000 -endpoint_path_count 1]
    if {[llength $hold_ends] == 0} {
        break
    }
    foreach end $hold_ends {
        set pin [get_property $end endpoint]
        puts "eco: hold [format %.1f [get_property $end slack]] ps at [get_full_name $pin], buffered"
        insert_buffer -buffer_cell $hold_buffer -load_pins $pin \
            -buffer_name eco_hold_$round -net_name eco_hold_$round
    }
}
set_case_analysis 0 [get_ports $scan_enable_port]
record_repairs hold_buffers

proc same_outline {before now} {
    lassign $before master_before x_before y_before
    lassign $now master_now x_now y_now
    expr {[regsub {_(R|L|SL)$} $master_before ""] eq [regsub {_(R|L|SL)$} $master_now ""]
          && $x_before == $x_now && $y_before == $y_now}
}

set changed {}
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now  [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {![dict exists $cells_before $name]
        || ([dict get $cells_before $name] ne $now && ![same_outline [dict get $cells_before $name] $now])} {
        lappend changed $inst
    } else {
        if {[dict get $cells_before $name] ne $now} {
            incr swapped
        }
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
}
puts "eco: [llength $changed] cells added, resized or moved, $swapped of another threshold in place"

detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $cells_before [$inst getName]]} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

# Wires of every net on a changed cell are drawn again from new guides.
set touched [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $touched] nets routed again"

global_connect
global_route -end_incremental -verbose

set fill_masters {}
foreach master $::tech(fill_cells) {
    foreach suffix {R L SL} {
        set name [regsub {_R$} $master _$suffix]
        if {[[ord::get_db] findMaster $name] ne "NULL"} {
            lappend fill_masters $name
        }
    }
}
filler_placement $fill_masters
global_connect
check_placement -verbose

detailed_route -output_drc $report_dir.drc.rpt -verbose 1

# ----------------------------------------------------------------------------
# Wiring and markers
# ----------------------------------------------------------------------------

set markers 0
if {[file exists $report_dir.drc.rpt]} {
    set stream [open $report_dir.drc.rpt]
    while {[gets $stream line] >= 0} {
        if {[string match "violation type:*" $line]} {
            incr markers
        }
    }
    close $stream
}

set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}

set listing [open $report_dir.wiring.rpt w]
puts $listing "unrouted nets [llength $unrouted]"
puts $listing "router violations $markers"
foreach name $unrouted {
    puts $listing "unrouted $name"
}
close $listing
puts "route: [llength $unrouted] unrouted nets, $markers router violations"

save_stage

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $::tech(platform_dir)/rcx_patterns.rules
write_spef $::env(FLOW_OUT)/$::env(FLOW_STAGE).spef
foreach corner $corners {
    read_spef -corner $corner $::env(FLOW_OUT)/$::env(FLOW_STAGE).spef
}
set violators_after [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "eco: $violators_after slew and capacitance violators after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set routes_kept 1
source [file dirname [info script]]/report.tcl
