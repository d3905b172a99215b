# ============================================================================
# metal_eco.tcl : metal-only change on the routed release layout
# ============================================================================

set corners {slow fast}
source [file dirname [info script]]/load.tcl

set block      [ord::get_db_block]
set stage      $::env(FLOW_STAGE)
set report_dir $::env(FLOW_OUT)/reports
set nets_file  $report_dir/1_edit.nets.tsv
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Tables, pins and markers
# ----------------------------------------------------------------------------

proc write_table {path header rows} {
    set channel [open $path w]
    puts $channel [join $header \t]
    foreach row $rows {
        puts $channel [join $row \t]
    }
    close $channel
}

proc read_table {path} {
    set channel [open $path]
    set header [split [gets $channel] \t]
    set rows {}
    while {[gets $channel line] >= 0} {
        set row [dict create]
        foreach key $header value [split $line \t] {
            dict set row $key $value
        }
        lappend rows $row
    }
    close $channel
    return $rows
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins "PIN/[$bterm getName]"
    }
    return [lsort $pins]
}

proc router_markers {report} {
    if {![file exists $report]} {
        error "metal_eco: the router wrote no report $report"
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

# Markers of a router report that name one of the given nets, written to a
# report of their own. The rest lie between held shapes alone.
proc touched_markers {report nets output} {
    if {![file exists $report]} {
        error "metal_eco: the router wrote no report $report"
    }
    set stream [open $report]
    set marker {}
    set kept {}
    while {[gets $stream line] >= 0} {
        if {[string match "violation type:*" $line] && $marker ne {}} {
            lappend kept $marker
            set marker {}
        }
        lappend marker $line
    }
    if {$marker ne {}} {
        lappend kept $marker
    }
    close $stream
    set channel [open $output w]
    set count 0
    foreach marker $kept {
        foreach source [regexp -all -inline {net:\S+} [join $marker \n]] {
            if {[dict exists $nets [string range $source 4 end]]} {
                puts $channel [join $marker \n]
                incr count
                break
            }
        }
    }
    close $channel
    return $count
}

# Nets of the edit, as the edit step listed them
proc edited_nets {} {
    set names {}
    foreach row [read_table $::nets_file] {
        if {[dict get $row state] ne "removed"} {
            lappend names [dict get $row net]
        }
    }
    return $names
}

# Slack, start and end of the worst path that the arguments select
proc worst_path {arguments} {
    set paths [find_timing_paths {*}$arguments -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        return {none - -}
    }
    set path [lindex $paths 0]
    return [list [format %.1f [get_property $path slack]] \
                 [get_full_name [get_property $path startpoint]] \
                 [get_full_name [get_property $path endpoint]]]
}

# ----------------------------------------------------------------------------
# Edit commands
# ----------------------------------------------------------------------------

# Flattened names are held with escaped brackets in the database, so a name
# is looked up as written and then escaped.
proc eco_find {kind name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set object [$block find$kind $candidate]
        if {$object ne "NULL"} {
            return $object
        }
    }
    return NULL
}

proc eco_touch {net state} {
    set name [$net getName]
    if {![dict exists $::eco_touched $name]} {
        set before [expr {$state eq "new" ? {} : [net_pins $net]}]
        dict set ::eco_touched $name [dict create state $state before $before]
    }
}

proc eco_net {name} {
    if {[eco_find Net $name] ne "NULL"} {
        error "metal_eco: net $name exists already"
    }
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType SIGNAL
    eco_touch $net new
    return $net
}

proc eco_connect {instance pin net_name} {
    set inst [eco_find Inst $instance]
    if {$inst eq "NULL"} {
        error "metal_eco: no instance $instance"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "metal_eco: no pin $pin on $instance ([[$inst getMaster] getName])"
    }
    if {[$iterm getSigType] in {POWER GROUND}} {
        error "metal_eco: $instance/$pin is a supply pin"
    }
    set net [eco_find Net $net_name]
    if {$net eq "NULL"} {
        error "metal_eco: no net $net_name (eco_net creates one)"
    }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        error "metal_eco: $net_name is a supply or special net"
    }
    set old [$iterm getNet]
    if {$old eq $net} {
        error "metal_eco: $instance/$pin is on $net_name already"
    }
    eco_touch $net changed
    if {$old ne "NULL"} {
        eco_touch $old changed
    }

    # The spares and their tie nets are don't-touch, which refuses any
    # connection. The mark is lifted for the move alone.
    set marks [list $inst [$inst isDoNotTouch] $net [$net isDoNotTouch]]
    if {$old ne "NULL"} {
        lappend marks $old [$old isDoNotTouch]
    }
    foreach {object mark} $marks {
        $object setDoNotTouch 0
    }
    if {$old ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    foreach {object mark} $marks {
        $object setDoNotTouch $mark
    }

    set from [expr {$old eq "NULL" ? "-" : [$old getName]}]
    lappend ::eco_moves [list [$inst getName] [[$inst getMaster] getName] $pin $from [$net getName]]
}

# ----------------------------------------------------------------------------
# Edit
# ----------------------------------------------------------------------------

if {$stage eq "1_edit"} {
    set ::eco_touched [dict create]
    set ::eco_moves   {}
    if {![file exists $::env(ECO_EDITS)]} {
        error "metal_eco: no edit list $::env(ECO_EDITS)"
    }
    source $::env(ECO_EDITS)
    if {[llength $::eco_moves] == 0} {
        error "metal_eco: the edit list moves no pin"
    }

    # Pin sets after the edit. A net left with no pin at all is removed.
    set net_rows {}
    dict for {name record} $::eco_touched {
        set net [$block findNet $name]
        set drivers 0
        set loads   0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                incr drivers
            } elseif {[$iterm isInputSignal]} {
                incr loads
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                incr drivers
            } else {
                incr loads
            }
        }
        set state [dict get $record state]
        set after [net_pins $net]
        if {$drivers > 1} {
            error "metal_eco: net $name has $drivers drivers"
        }
        if {$loads > 0 && $drivers == 0} {
            error "metal_eco: net $name has $loads loads and no driver"
        }
        if {[llength $after] == 0} {
            odb::dbNet_destroy $net
            set state removed
        }
        lappend net_rows [list $name $state $drivers $loads \
            [join [dict get $record before] " "] [join $after " "]]
    }
    write_table $nets_file {net state drivers loads before after} $net_rows
    write_table $report_dir/1_edit.moves.tsv {instance cell pin from to} $::eco_moves

    # Spares that the edit uses, with the function of each output
    set spare_rows {}
    set listed [dict create]
    foreach move $::eco_moves {
        lassign $move name master
        if {![regexp "^${spare_prefix}_(.+)_(\[a-z\]+\[0-9\]*)_(\[0-9\]+)\$" $name -> site kind]} {
            continue
        }
        if {[dict exists $listed $name]} {
            continue
        }
        dict set listed $name 1
        set functions {}
        foreach lib_pin [get_lib_pins -of_objects [lindex [get_lib_cells */$master] 0]] {
            if {[get_property $lib_pin direction] eq "output"} {
                lappend functions "[get_property $lib_pin name]=[get_property $lib_pin function]"
            }
        }
        set inst [$block findInst $name]
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm getSigType] ni {POWER GROUND} && $net ne "NULL"} {
                lappend connections "[[$iterm getMTerm] getName]=[$net getName]"
            }
        }
        lappend spare_rows [list $site $name $master $kind [join $functions " "] [join $connections " "]]
    }
    write_table $report_dir/1_edit.spares.tsv {site instance cell kind function connections} $spare_rows

    puts "metal_eco: [llength $::eco_moves] pins moved, [dict size $::eco_touched] nets touched,\
          [llength $spare_rows] spares used"
    save_stage
}

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------

# The detailed router also moves wires of nets next to the ones it routes,
# whatever their wire type or don't-touch mark. Every other routed net is
# therefore held as a special net, with its shapes copied into special wires
# and its own wire detached, while the touched nets are routed. The router
# routes no special net and takes special wires as fixed metal.
if {$stage eq "2_route"} {
    set touched [dict create]
    foreach name [edited_nets] {
        dict set touched $name [$block findNet $name]
    }

    global_route -start_incremental
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental -verbose

    set held  {}
    set shape [odb::dbShape]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {[$net isSpecial] || $wire eq "NULL" || [dict exists $touched [$net getName]]} {
            continue
        }
        # A net with a wider spacing rule (the clock trunks) is held with its
        # shapes grown by the extra spacing, since the router keeps only the
        # layer's own spacing to fixed metal.
        set rule [$net getNonDefaultRule]
        $net setSpecial
        set special [odb::dbSWire_create $net ROUTED]
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $special $via {*}[$shape getViaXY] NONE
            } else {
                set layer [$shape getTechLayer]
                set margin 0
                if {$rule ne "NULL" && [set layer_rule [$rule getLayerRule $layer]] ne "NULL"} {
                    set margin [expr {max(0, [$layer_rule getSpacing] - [$layer getSpacing])}]
                }
                odb::dbSBox_create $special $layer [expr {[$shape xMin] - $margin}] \
                    [expr {[$shape yMin] - $margin}] [expr {[$shape xMax] + $margin}] \
                    [expr {[$shape yMax] + $margin}] NONE
            }
        }
        $wire detach
        lappend held $net $wire
    }
    puts "metal_eco: [expr {[llength $held] / 2}] nets held, [dict size $touched] nets to route"

    # Further calls start from the wires of the last one, as in the routing
    # stage, while the count of markers falls.
    # Grown clock shapes meet their neighbours' held shapes, which the router
    # reports too, so only markers on a touched net count.
    set held_report $report_dir/2_route.held.drc.rpt
    set drc_report  $report_dir/2_route.drc.rpt
    detailed_route -output_drc $held_report -verbose 1
    set markers [touched_markers $held_report $touched $drc_report]
    set round 1
    while {$markers > 0 && $round < 3} {
        detailed_route -output_drc $held_report -verbose 1
        set previous $markers
        set markers [touched_markers $held_report $touched $drc_report]
        incr round
        if {$markers >= $previous} {
            break
        }
    }
    puts "metal_eco: [router_markers $held_report] router markers in all, $markers on touched nets"

    foreach {net wire} $held {
        foreach special [$net getSWires] {
            odb::dbSWire_destroy $special
        }
        $net clearSpecial
        $wire attach $net
    }

    set unrouted {}
    dict for {name net} $touched {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
            lappend unrouted $name
        }
    }
    set listing [open $report_dir/2_route.wiring.rpt w]
    puts $listing "unrouted nets [llength $unrouted]"
    puts $listing "router violations $markers"
    foreach name $unrouted {
        puts $listing "unrouted $name"
    }
    close $listing
    puts "metal_eco: $round routing rounds, [llength $unrouted] unrouted nets, $markers router violations"
    save_stage
}

# ----------------------------------------------------------------------------
# Layout, netlist, parasitics and constraints
# ----------------------------------------------------------------------------

if {$stage eq "final"} {
    save_stage

    # Fill, decap and tap cells have no function, so the netlist leaves them out.
    set physical_only {}
    foreach master [concat $::tech(fill_cells) $::tech(tap_cell)] {
        foreach suffix {R L SL} {
            set name [regsub {_R$} $master _$suffix]
            if {[[ord::get_db] findMaster $name] ne "NULL"} {
                lappend physical_only $name
            }
        }
    }
    write_verilog -remove_cells $physical_only $::env(FLOW_OUT)/final.v

    # Checks of the finished layout, with every net in its own state
    drt::check_drc -output_file $report_dir/final.drc.rpt
    set markers [router_markers $report_dir/final.drc.rpt]
    set antennas 0
    foreach name [edited_nets] {
        incr antennas [check_antennas -net $name]
    }
    write_table $report_dir/final.checks.tsv {check count} \
        [list [list drc_markers $markers] [list antenna_violations $antennas]]
    puts "metal_eco: $markers markers in the layout, $antennas antenna violations on the touched nets"

    extract_parasitics -ext_model_file $::tech(platform_dir)/rcx_patterns.rules
    write_spef $::env(FLOW_OUT)/final.spef
    foreach corner $corners {
        read_spef -corner $corner $::env(FLOW_OUT)/final.spef
    }

    set ::clock_tree_built 1
    read_sdc $::env(FLOW_SDC)
    write_sdc $::env(FLOW_OUT)/final.sdc
}

# ----------------------------------------------------------------------------
# Timing of the changed logic
# ----------------------------------------------------------------------------

# Each mode is timed in a session of its own, at both corners, on the ECO
# layout and on the release layout for comparison. The changed logic is
# every path through a touched net that the layout holds.
if {[string match *timing_* $stage]} {
    foreach corner $corners {
        read_spef -corner $corner $::env(ECO_SPEF)
    }
    set ::clock_tree_built 1
    read_sdc $::env(FLOW_SDC)
    set mode [file rootname [file tail $::env(FLOW_SDC)]]

    set through {}
    foreach name [edited_nets] {
        if {[$block findNet $name] ne "NULL"} {
            lappend through {*}[get_nets -quiet $name]
        }
    }

    set report $report_dir/$stage.rpt
    set rows {}
    file delete $report
    foreach corner $corners {
        foreach {check delay} {setup max hold min} {
            lappend rows [list $mode $corner $check design \
                {*}[worst_path [list -path_delay $delay -corner $corner]]]
            if {[llength $through] == 0} {
                lappend rows [list $mode $corner $check changed none - -]
                continue
            }
            lappend rows [list $mode $corner $check changed \
                {*}[worst_path [list -through $through -path_delay $delay -corner $corner]]]
            report_checks -through $through -path_delay $delay -corner $corner -group_path_count 5 \
                -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
        }
    }
    write_table $report_dir/$stage.tsv {mode corner check scope slack startpoint endpoint} $rows

    # Slew, capacitance and fanout limits over the whole layout
    write_table $report_dir/$stage.limits.tsv {mode check violators} [list \
        [list $mode max_slew        [sta::max_slew_violation_count]] \
        [list $mode max_capacitance [sta::max_capacitance_violation_count]] \
        [list $mode max_fanout      [sta::max_fanout_violation_count]]]
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
    foreach row $rows {
        puts "metal_eco: [join $row { }]"
    }
}
