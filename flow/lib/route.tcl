# ============================================================================
# route.tcl : fill, detailed routing and routed timing
# ============================================================================

set corners {slow fast}
source [file dirname [info script]]/load.tcl

set block      [ord::get_db_block]
set report_dir $::env(FLOW_OUT)/reports/$::env(FLOW_STAGE)
file mkdir [file dirname $report_dir]

set ::clock_tree_built 1
estimate_parasitics -global_routing
read_sdc $::env(FLOW_SDC)

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Decap and filler cells go in ahead of routing, since the decap cells carry
# M1 shapes that wires drawn first could break spacing with. A gap takes
# the implant of its neighbours, so each cell comes in every threshold.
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

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

proc router_markers {report} {
    set count 0
    if {[file exists $report]} {
        set stream [open $report]
        while {[gets $stream line] >= 0} {
            if {[string match "violation type:*" $line]} {
                incr count
            }
        }
        close $stream
    }
    return $count
}

# A further call starts from the wires of the last one, and in trials it
# cleared most of what the first call left. Calls are repeated while the
# count of markers falls, three at most.
set route_rounds 3
detailed_route -output_drc $report_dir.drc.rpt -verbose 1
set markers [router_markers $report_dir.drc.rpt]
set round 1
puts "route: round $round, $markers router violations"
while {$markers > 0 && $round < $route_rounds} {
    detailed_route -output_drc $report_dir.drc.rpt -verbose 1
    set previous $markers
    set markers  [router_markers $report_dir.drc.rpt]
    incr round
    puts "route: round $round, $markers router violations"
    if {$markers >= $previous} {
        break
    }
}

# ----------------------------------------------------------------------------
# Wiring and markers
# ----------------------------------------------------------------------------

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

# The database is saved first, since extraction drops the router's patches.
extract_parasitics -ext_model_file $::tech(platform_dir)/rcx_patterns.rules
write_spef $::env(FLOW_OUT)/$::env(FLOW_STAGE).spef
foreach corner $corners {
    read_spef -corner $corner $::env(FLOW_OUT)/$::env(FLOW_STAGE).spef
}

set routes_kept 1
source [file dirname [info script]]/report.tcl
