# ============================================================================
# spares.tcl : lamphuna_maa spare-set sites
# ============================================================================

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set core_left   [expr {double([$core xMin]) / $micron}]
set core_bottom [expr {double([$core yMin]) / $micron}]
set core_right  [expr {double([$core xMax]) / $micron}]
set core_top    [expr {double([$core yMax]) / $micron}]

# ----------------------------------------------------------------------------
# Field and channels
# ----------------------------------------------------------------------------

# A bank's channel lies between the east edge of its west set and the
# west edge of its east set. Boxes are kept for the other macros, so that
# no site falls on one.
set field_bottom $core_top
set field_top    $core_bottom
set banks [dict create]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set left   [expr {double([$box xMin]) / $micron}]
    set right  [expr {double([$box xMax]) / $micron}]
    set bottom [expr {double([$box yMin]) / $micron}]
    set top    [expr {double([$box yMax]) / $micron}]
    lappend macro_boxes [list $left $bottom $right $top]
    set name [$inst getName]
    if {![regexp $bank_pattern $name -> bank] || ![regexp $set_pattern $name -> macro_set]} {
        continue
    }
    set field_bottom [expr {min($field_bottom, $bottom)}]
    set field_top    [expr {max($field_top, $top)}]
    dict set banks $bank bottom [expr {[dict exists $banks $bank bottom] ? min([dict get $banks $bank bottom], $bottom) : $bottom}]
    dict set banks $bank top    [expr {[dict exists $banks $bank top] ? max([dict get $banks $bank top], $top) : $top}]
    if {$macro_set == 0} {
        set edge [expr {[dict exists $banks $bank west] ? max([dict get $banks $bank west], $right) : $right}]
        dict set banks $bank west $edge
    } else {
        set edge [expr {[dict exists $banks $bank east] ? min([dict get $banks $bank east], $left) : $left}]
        dict set banks $bank east $edge
    }
}
if {[dict size $banks] == 0} {
    error "spares: no bank macros found"
}

# ----------------------------------------------------------------------------
# Sites
# ----------------------------------------------------------------------------

# Each band gets spare_band_sets sites across the core width, and each
# channel spare_channel_sets sites up the field. A site that falls on a
# macro moves west beside it.
proc clear_of_macros {x y} {
    foreach box $::macro_boxes {
        lassign $box left bottom right top
        if {$x >= $left - 2 && $x <= $right + 2 && $y >= $bottom - 2 && $y <= $top + 2} {
            set x [expr {$left - 2 - 4}]
        }
    }
    return $x
}

set spare_sites {}
set core_width [expr {$core_right - $core_left}]
set bands [list south [expr {($core_bottom + $field_bottom) / 2}] \
                north [expr {($field_top + $core_top) / 2}]]
foreach {band y} $bands {
    for {set index 0} {$index < $spare_band_sets} {incr index} {
        set x [expr {$core_left + ($index + 0.5) * $core_width / $spare_band_sets}]
        lappend spare_sites [list ${spare_prefix}_${band}_$index [clear_of_macros $x $y] $y]
    }
}

# A channel runs up its own bank's sets. A wide channel takes its sites in
# columns (spare_channel_columns), numbered up the first column and then up
# the next.
set channel_columns [expr {[info exists spare_channel_columns] ? $spare_channel_columns : 1}]
foreach bank [lsort -integer [dict keys $banks]] {
    set bank_bottom [dict get $banks $bank bottom]
    set bank_height [expr {[dict get $banks $bank top] - $bank_bottom}]
    set west [dict get $banks $bank west]
    set east [dict get $banks $bank east]
    set index 0
    for {set column 0} {$column < $channel_columns} {incr column} {
        if {$channel_columns == 1} {
            set x [expr {($west + $east) / 2}]
        } else {
            set x [expr {$west + ($column + 0.5) * ($east - $west) / $channel_columns}]
        }
        for {set row 0} {$row < $spare_channel_sets} {incr row} {
            set y [expr {$bank_bottom + ($row + 0.5) * $bank_height / $spare_channel_sets}]
            lappend spare_sites [list ${spare_prefix}_bank${bank}_$index $x $y]
            incr index
        }
    }
}
