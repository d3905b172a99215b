# ============================================================================
# units.tcl : lamphuna_maa unit placement by the data flow
# ============================================================================

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set core_left   [expr {double([$core xMin]) / $micron}]
set core_right  [expr {double([$core xMax]) / $micron}]
set core_bottom [expr {double([$core yMin]) / $micron}]

# ----------------------------------------------------------------------------
# Macro field and lane pins by query
# ----------------------------------------------------------------------------

# The lowest macro of each set stands at the foot of the set, and the
# bank's channel starts between the two at its foot (the pending macros,
# unless the outline staggers the sets).
set field_bottom ""
set set_foot [dict create]
set bank_foot [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![[$inst getMaster] isBlock] || ![regexp "$pending_pattern|$nack_pattern|$context_pattern" $name]} {
        continue
    }
    regexp $bank_pattern $name -> bank
    regexp $set_pattern $name -> set
    set box [$inst getBBox]
    set bottom [expr {double([$box yMin]) / $micron}]
    if {[dict exists $set_foot $bank $set] && [dict get $set_foot $bank $set] <= $bottom} {
        continue
    }
    dict set set_foot $bank $set $bottom
    dict set field_edge $bank $set [list [expr {double([$box xMin]) / $micron}] [expr {double([$box xMax]) / $micron}]]
    set foot [expr {[dict exists $bank_foot $bank] ? min([dict get $bank_foot $bank], $bottom) : $bottom}]
    dict set bank_foot $bank $foot
    set field_bottom [expr {$field_bottom eq "" ? $bottom : min($field_bottom, $bottom)}]
}
set band_top    [expr {$field_bottom - $macro_halo_y}]
set band_height [expr {$band_top - $core_bottom}]
set banks       [lsort -integer [dict keys $field_edge]]

set lane_left  ""
set lane_right ""
foreach bterm [$block getBTerms] {
    if {![string match lane* [$bterm getName]]} {
        continue
    }
    set x [expr {double([[$bterm getBBox] xMin]) / $micron}]
    set lane_left  [expr {$lane_left eq "" ? $x : min($lane_left, $x)}]
    set lane_right [expr {$lane_right eq "" ? $x : max($lane_right, $x)}]
}

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

set patterns [list control {^(ingress|configuration|scanner)[.\[]} lanes {^(lanes|crossbar)[.\[]}]
foreach bank $banks {
    lappend patterns coalescer_$bank "^banks\\\[$bank\\\]\\.coalescer\\."
}

# Units that get a region, of those above, as the outline's settings give
# them. UNIT_REGIONS names units for a trial, or none.
set placed_units $unit_regions
if {[info exists ::env(UNIT_REGIONS)] && $::env(UNIT_REGIONS) ne ""} {
    set placed_units [expr {$::env(UNIT_REGIONS) eq "none" ? {} : $::env(UNIT_REGIONS)}]
}

# The arbiters join only when they get a region. Logic that feeds several
# units goes to the first to reach it, so as a member they took cells from
# the portrait's control region and moved its layout (run compact-02).
if {"replies" in $placed_units} {
    lappend patterns replies {^(reply_arbiter|replicate_arbiter)[.\[]}
}
set members [unit_members $patterns]
proc place_unit {unit boxes} {
    if {$unit in $::placed_units} {
        unit_region $unit [dict get $::members $unit] $boxes
    } else {
        puts [format "units: %-12s %5d cells, %7.1f um2, left to the placer" $unit \
            [llength [dict get $::members $unit]] [unit_area [dict get $::members $unit]]]
    }
}

# Each unit's boxes hold it at the core utilization, below the placement
# density, which leaves room for the buffers that repair adds. The boxes of
# all the units tile the south band, so that no two regions overlap.
set unit_density $core_utilization
proc room {unit} {
    expr {[unit_area [dict get $::members $unit]] / $::unit_density}
}

# The lane port registers stand at their pins, with the crossbar's
# broadcast registers in the rows above them, across the lane pins' span.
set lanes_top [expr {$core_bottom + [room lanes] / ($lane_right - $lane_left)}]
place_unit lanes [list [list $lane_left $core_bottom $lane_right $lanes_top]]

# The ingress, configuration and scanner open contexts on the open bus,
# which runs along the south band from the request pins at its west end.
set control_right [expr {$core_left + [room control] / $band_height}]
place_unit control [list [list $core_left $core_bottom $control_right $band_top]]

# A coalescer takes the crossbar's broadcast in the south band and feeds S0
# at the foot of its channel. It stands in the band under its bank, between
# the control unit and the lanes, and reaches up the channel as far as its
# area needs.
proc band_boxes {left right} {
    set boxes {}
    set edges [lsort -real -unique [list $left $right \
        [expr {min(max($::lane_left, $left), $right)}] [expr {min(max($::lane_right, $left), $right)}]]]
    foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
        if {$high - $low < 0.5} {
            continue
        }
        set bottom [expr {$low >= $::lane_left && $high <= $::lane_right ? $::lanes_top : $::core_bottom}]
        lappend boxes [list $low $bottom $high $::band_top]
    }
    return $boxes
}

proc box_area {boxes} {
    set area 0.0
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        set area [expr {$area + ($x2 - $x1) * ($y2 - $y1)}]
    }
    return $area
}

# A bank of an upper tier takes the broadcast at the foot of its own
# channel, where its sets start, over the channel's width.
foreach bank $banks {
    set band_left     [expr {max([lindex [dict get $field_edge $bank 0] 0], $control_right)}]
    set band_right    [expr {min([lindex [dict get $field_edge $bank 1] 1], $core_right)}]
    set channel_left  [expr {[lindex [dict get $field_edge $bank 0] 1] + $macro_halo_x}]
    set channel_right [expr {[lindex [dict get $field_edge $bank 1] 0] - $macro_halo_x}]
    if {[dict get $bank_foot $bank] > $field_bottom + 1.0} {
        set foot  [dict get $bank_foot $bank]
        set reach [expr {[room coalescer_$bank] / ($channel_right - $channel_left)}]
        place_unit coalescer_$bank [list [list $channel_left $foot $channel_right [expr {$foot + $reach}]]]
        continue
    }
    set boxes [band_boxes $band_left $band_right]
    set reach [expr {max(0.0, [room coalescer_$bank] - [box_area $boxes]) / ($channel_right - $channel_left)}]
    lappend boxes [list $channel_left $band_top $channel_right [expr {$band_top + $reach}]]
    place_unit coalescer_$bank $boxes
}

# The reply and re-replication arbiters stand in the north band about the
# reply queue, whose pins face east and west, over the queue's width and
# as far to each side as their area needs.
if {"replies" in $placed_units} {
    set queue_box ""
    set field_top $field_bottom
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {[[$inst getMaster] getName] eq $reply_queue_master} {
            set queue_box [list [expr {double([$box xMin]) / $micron}] [expr {double([$box xMax]) / $micron}]]
        } else {
            set field_top [expr {max($field_top, double([$box yMax]) / $micron)}]
        }
    }
    set north_bottom [expr {$field_top + $macro_halo_y}]
    set north_top    [expr {double([$core yMax]) / $micron}]
    lassign $queue_box queue_left queue_right
    set half [expr {[room replies] / ($north_top - $north_bottom) / 2}]
    set queue_middle [expr {($queue_left + $queue_right) / 2}]
    place_unit replies [list [list [expr {max($core_left, $queue_middle - $half - ($queue_right - $queue_left) / 2)}] \
        $north_bottom [expr {min($core_right, $queue_middle + $half + ($queue_right - $queue_left) / 2)}] $north_top]]
}
