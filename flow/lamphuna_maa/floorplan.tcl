# ============================================================================
# floorplan.tcl : lamphuna_maa macro field and pin edges
# ============================================================================

set core        [$block getCoreArea]
set core_left   [expr {double([$core xMin]) / $micron}]
set core_bottom [expr {double([$core yMin]) / $micron}]
set core_right  [expr {double([$core xMax]) / $micron}]
set core_top    [expr {double([$core yMax]) / $micron}]

# ----------------------------------------------------------------------------
# Track grid
# ----------------------------------------------------------------------------

# Macro pins sit on M4. A macro is moved onto the grid so that the centre
# line of its pin column lies on an M5 track and each pin on an M4 track.
proc track_pattern {layer_name axis} {
    set layer [[$::database getTech] findLayer $layer_name]
    set grid  [$::block findTrackGrid $layer]
    set lines [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    set first [lindex $lines 0]
    return [list $first [expr {[lindex $lines 1] - $first}]]
}

set vertical_tracks   [track_pattern $pin_layer_vertical x]
set horizontal_tracks [track_pattern $pin_layer_horizontal y]

proc pin_column {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                     [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}

proc snap {value origin step direction} {
    set steps [expr {double($value - $origin) / $step}]
    set steps [expr {$direction > 0 ? ceil($steps - 1e-9) : floor($steps + 1e-9)}]
    return [expr {$origin + round($steps) * $step}]
}

# Places a macro with its lower left corner at or beside (x, y) in microns.
# It moves east (x_direction 1) or west (-1) and north onto the grid.
proc place_on_grid {inst x y orient x_direction} {
    set master [$inst getMaster]
    lassign [pin_column $master] pin_x pin_y
    if {$orient eq "MY"} {
        set pin_x [expr {[$master getWidth] - $pin_x}]
    }
    lassign $::vertical_tracks   x_origin x_step
    lassign $::horizontal_tracks y_origin y_step
    set left   [expr {round($x * $::micron)}]
    set bottom [expr {round($y * $::micron)}]
    set left   [expr {[snap [expr {$left + $pin_x}] $x_origin $x_step $x_direction] - $pin_x}]
    set bottom [expr {[snap [expr {$bottom + $pin_y}] $y_origin $y_step 1] - $pin_y}]
    place_macro -macro_name [$inst getName] \
        -location [list [expr {double($left) / $::micron}] [expr {double($bottom) / $::micron}]] \
        -orientation $orient -exact
    $inst setPlacementStatus FIRM
    return [list [expr {double($left) / $::micron}] [expr {double($bottom) / $::micron}] \
                 [expr {double($left + [$master getWidth]) / $::micron}] \
                 [expr {double($bottom + [$master getHeight]) / $::micron}]]
}

# ----------------------------------------------------------------------------
# Macro sets
# ----------------------------------------------------------------------------

# A set is one pending, one NACK and one context data macro, named by its
# bank and its set within the bank.
set memories [dict create]
set reply_queue ""
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    if {[[$inst getMaster] getName] eq $reply_queue_master} {
        set reply_queue $inst
        continue
    }
    if {![regexp $bank_pattern $name -> bank] || ![regexp $set_pattern $name -> macro_set]} {
        error "floorplan: macro $name belongs to no bank and set"
    }
    foreach role {pending nack context} {
        if {[regexp [set ${role}_pattern] $name]} {
            dict set memories [list $bank $macro_set] $role $inst
        }
    }
}

# Columns run west to east by bank, then by set. Two columns form a pair
# around one channel, the two sets of one bank (lsort is stable).
set columns [lsort -integer -index 1 [dict keys $memories]]
set columns [lsort -integer -index 0 $columns]
if {[llength $columns] % 2 != 0 || $reply_queue eq ""} {
    error "floorplan: [llength $columns] macro sets and no even pairing, or no reply queue"
}
foreach column $columns {
    foreach role {pending nack context} {
        if {![dict exists $memories $column $role]} {
            error "floorplan: set $column has no $role macro"
        }
    }
}
set pairs [expr {[llength $columns] / 2}]

proc macro_size {inst} {
    set master [$inst getMaster]
    return [list [expr {double([$master getWidth]) / $::micron}] \
                 [expr {double([$master getHeight]) / $::micron}]]
}

set first_column [lindex $columns 0]
lassign [macro_size [dict get $memories $first_column pending]] bitmap_width  pending_height
lassign [macro_size [dict get $memories $first_column nack]]    bitmap_width  nack_height
lassign [macro_size [dict get $memories $first_column context]] context_width context_height

# ----------------------------------------------------------------------------
# Field
# ----------------------------------------------------------------------------

# The pairs fill the core width, flush with the west and east core edges,
# in tiers from south to north. Each channel is what a pair leaves beside
# its two context macros.
set tier_pairs   [expr {$pairs / $field_tiers}]
if {$tier_pairs * $field_tiers != $pairs} {
    error "floorplan: $pairs pairs do not fill $field_tiers tiers"
}
set core_width   [expr {$core_right - $core_left}]
set core_height  [expr {$core_top - $core_bottom}]
set pair_width   [expr {$core_width / $tier_pairs}]
set channel      [expr {$pair_width - 2 * $context_width}]

# The west column of a pair stands mirrored with its pins facing east, the
# east column unmirrored with its pins facing west. A tier stands on the
# one below it. Each set stacks its macros from south to north in the
# order that the outline gives for its place in the pair, and a macro that
# the outline names in stack_gaps keeps that gap to the macro on it.
set stacks [expr {[info exists set_stacks] ? $set_stacks \
    : {{pending nack context} {pending nack context}}}]
set gaps   [expr {[info exists stack_gaps] ? $stack_gaps : {}}]
set stack_extra 0.0
foreach stack $stacks {
    set extra 0.0
    foreach role [lrange $stack 0 end-1] {
        if {[dict exists $gaps $role]} {
            set extra [expr {$extra + [dict get $gaps $role]}]
        }
    }
    set stack_extra [expr {max($stack_extra, $extra)}]
}
set field_height [expr {$field_tiers * ($pending_height + $nack_height + $context_height + $stack_extra) \
                        + ($field_tiers - 1) * $macro_tier_gap}]
set field_bottom [expr {$core_bottom + $south_band_share * ($core_height - $field_height)}]

puts [format "floorplan: %d sets in %d pairs, pair %.3f um, %.3f um between bitmaps" \
    [llength $columns] $pairs $pair_width [expr {$channel + 2 * ($context_width - $bitmap_width)}]]

set field_top  0.0
set tier_floor $field_bottom
set placed_boxes [dict create]
set index 0
foreach column $columns {
    set pair [expr {($index / 2) % $tier_pairs}]
    if {$index > 0 && $index % (2 * $tier_pairs) == 0} {
        set tier_floor [expr {$field_top + $macro_tier_gap}]
    }
    if {$index % 2 == 0} {
        set back      [expr {$core_left + $pair * $pair_width + $macro_back_gap / 2}]
        set orient    MY
        set direction 1
    } else {
        set back      [expr {$core_left + ($pair + 1) * $pair_width - $macro_back_gap / 2}]
        set orient    R0
        set direction -1
    }
    set y $tier_floor
    foreach role [lindex $stacks [expr {$index % 2}]] {
        set inst [dict get $memories $column $role]
        lassign [macro_size $inst] width height
        set x [expr {$direction > 0 ? $back : $back - $width}]
        set box [place_on_grid $inst $x $y $orient $direction]
        dict lappend placed_boxes [expr {$index / 2}] [list [expr {$index % 2}] {*}$box]
        set y [lindex $box 3]
        if {[dict exists $gaps $role]} {
            set y [expr {$y + [dict get $gaps $role]}]
        }
    }
    set field_top [expr {max($field_top, [lindex $box 3])}]
    incr index
}

# The narrowest channel of the field, between facing macros of a pair
set narrowest ""
dict for {pair boxes} $placed_boxes {
    foreach west $boxes {
        foreach east $boxes {
            lassign $west west_side -> west_bottom west_right west_top
            lassign $east east_side east_left east_bottom -> east_top
            if {$west_side == 0 && $east_side == 1 && $west_bottom < $east_top && $east_bottom < $west_top} {
                set gap [expr {$east_left - $west_right}]
                set narrowest [expr {$narrowest eq "" ? $gap : min($narrowest, $gap)}]
            }
        }
    }
}
puts [format "floorplan: narrowest channel %.3f um between facing macros" $narrowest]

# The reply queue stands against the north core edge at the middle, beside
# the reply pins. On the field's north edge it filled most of the band's
# height there, and the tightest gcell of the global route was at its corner.
lassign [macro_size $reply_queue] queue_width queue_height
set queue_box [place_on_grid $reply_queue [expr {$core_left + $core_width / 2 - $queue_width / 2}] \
    [expr {$core_top - $queue_height - 0.1}] R0 1]

puts [format "floorplan: field from y %.3f to %.3f um, south band %.3f um, north band %.3f um" \
    $field_bottom $field_top [expr {$field_bottom - $core_bottom}] [expr {$core_top - $field_top}]]
lassign $queue_box queue_left queue_bottom queue_right queue_top
puts [format "floorplan: reply queue at x %.3f to %.3f um, y %.3f to %.3f um" \
    $queue_left $queue_right $queue_bottom $queue_top]

# ----------------------------------------------------------------------------
# Pin edges
# ----------------------------------------------------------------------------

proc ports {patterns} {
    set names {}
    foreach bterm [$::block getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return $names
}

proc span {edge low high} {
    return [format "%s:%.3f-%.3f" $edge $low $high]
}

set die        [$block getDieArea]
set die_width  [expr {double([$die xMax]) / $micron}]
set die_height [expr {double([$die yMax]) / $micron}]
set middle     [expr {$die_width / 2}]

# Request and re-replication pins stand beside the south and north bands,
# where the ingress and the re-replication arbiter sit.
set south_band [list [expr {$core_bottom + 1}] [expr {$field_bottom - $macro_halo_y}]]
set north_band [list [expr {$field_top + $macro_halo_y}] [expr {$core_top - 1}]]

set request   [ports {request_*}]
set replicate [ports {replicate_*}]
set reply     [ports {reply_*}]
set control   [ports {clk rst_n tick_clk tick_rst_n scan_en test_mode}]

set_io_pin_constraint -pin_names $request   -region [span left {*}$south_band]
set_io_pin_constraint -pin_names $replicate -region [span left {*}$north_band]
set_io_pin_constraint -pin_names $control   -region [span right {*}$south_band]

# Core chains are stitched in bands from south to north and end near the
# east edge. The scan pins of the southern half of the bands and of the
# timer chain stand beside the south band, those of the northern half
# beside the north band, each in chain order.
set south_scan {}
set north_scan {}
set chains [expr {$scan_core_chains + 1}]
for {set chain 0} {$chain < $chains} {incr chain} {
    set pair [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
    if {$chain >= $scan_core_chains / 2 && $chain < $scan_core_chains} {
        set north_scan [concat $north_scan $pair]
    } else {
        set south_scan [concat $south_scan $pair]
    }
}
set_io_pin_constraint -pin_names $south_scan -group -order -region [span right {*}$south_band]
set_io_pin_constraint -pin_names $north_scan -group -order -region [span right {*}$north_band]
set control [concat $control $south_scan $north_scan]

# The reply pins keep off the stretch over the reply queue, so that their
# wires reach the output registers beside it without a detour.
set reply_half [expr {$reply_span_share * $core_width / 2}]
set_io_pin_constraint -pin_names $reply -group \
    -region [span top [expr {$middle - $reply_half}] [expr {$middle + $reply_half}]]
set pin_exclusions [list [span top [expr {$queue_left - $macro_halo_x}] [expr {$queue_right + $macro_halo_x}]]]

# Each lane keeps its pins together, lane 0 west to lane 3 east.
set lane_span [expr {$lane_span_share * $core_width}]
set lane_west [expr {$middle - $lane_span / 2}]
set lane_ports {}
for {set lane 0} {$lane < 4} {incr lane} {
    set names [ports [list lane${lane}_*]]
    set low   [expr {$lane_west + $lane * $lane_span / 4}]
    set_io_pin_constraint -pin_names $names -group \
        -region [span bottom $low [expr {$low + $lane_span / 4}]]
    set lane_ports [concat $lane_ports $names]
}

set placed [concat $request $replicate $reply $control $lane_ports]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[lsearch -exact $placed [$bterm getName]] < 0} {
        error "floorplan: port [$bterm getName] has no edge"
    }
}

# ----------------------------------------------------------------------------
# Pins of another outline
# ----------------------------------------------------------------------------

# An outline that takes its pins from the landscape abstract moves each run
# of pins with what it serves and keeps the order within each edge. Each
# shift is a whole number of tracks, so every pin stays on its track.
proc pin_shift {distance tracks} {
    lassign $tracks origin step
    set step [expr {double($step) / $::micron}]
    return [expr {round($distance / $step) * $step}]
}

if {[info exists pin_source]} {
    lassign $pin_source_core  source_core_width source_core_height
    lassign $pin_source_field source_field_bottom source_field_top
    set source_die_width  [expr {$source_core_width + 2 * $core_margin}]
    set source_die_height [expr {$source_core_height + 2 * $core_margin}]
    set source_middle     [expr {$source_die_width / 2}]
    set source_field_mid  [expr {($source_field_bottom + $source_field_top) / 2}]

    # West and east runs keep their distance to the field edge they face.
    set shift_south [pin_shift [expr {$field_bottom - $source_field_bottom}] $horizontal_tracks]
    set shift_north [pin_shift [expr {$field_top - $source_field_top}] $horizontal_tracks]
    # Replies keep their distance to the middle of the north edge.
    set shift_reply [pin_shift [expr {$middle - $source_middle}] $vertical_tracks]
    # Each lane keeps its distance to the east end of its quarter.
    set source_lane_span [expr {$lane_span_share * $source_core_width}]
    set source_lane_west [expr {$source_middle - $source_lane_span / 2}]
    for {set lane 0} {$lane < 4} {incr lane} {
        set east_now    [expr {$lane_west + ($lane + 1) * $lane_span / 4}]
        set east_source [expr {$source_lane_west + ($lane + 1) * $source_lane_span / 4}]
        set shift_lane($lane) [pin_shift [expr {$east_now - $east_source}] $vertical_tracks]
    }

    set pin_places {}
    set stream [open $pin_source]
    set pin ""
    while {[gets $stream line] >= 0} {
        if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
            set pin $name
        } elseif {[regexp {^\s*USE\s+(POWER|GROUND)\s*;} $line]} {
            set pin ""
        } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
            set shape_layer $layer
        } elseif {$pin ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
            set x [expr {($x1 + $x2) / 2.0}]
            set y [expr {($y1 + $y2) / 2.0}]
            if {$x1 <= 0.0} {
                set y [expr {$y + ($y < $source_field_mid ? $shift_south : $shift_north)}]
            } elseif {$x2 >= $source_die_width} {
                set x [expr {$die_width - ($source_die_width - $x)}]
                set y [expr {$y + ($y < $source_field_mid ? $shift_south : $shift_north)}]
            } elseif {$y1 <= 0.0 && [regexp {^lane(\d+)_} $pin -> lane]} {
                set x [expr {$x + $shift_lane($lane)}]
            } elseif {$y2 >= $source_die_height && [string match reply_* $pin]} {
                set x [expr {$x + $shift_reply}]
                set y [expr {$die_height - ($source_die_height - $y)}]
            } else {
                error "floorplan: pin $pin of $pin_source has no rule for this outline"
            }
            lappend pin_places [list $pin $shape_layer $x $y [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
            set pin ""
        }
    }
    close $stream
}
