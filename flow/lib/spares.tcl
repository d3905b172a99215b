# ============================================================================
# spares.tcl : spare-cell sets with tied inputs
# ============================================================================

# The block's spares file gives spare_sites, a list of {name x y} in
# microns, from the placed macro field.
source $::env(FLOW_BLOCK)/spares.tcl

set database [ord::get_db]
set block    [ord::get_db_block]
set micron   [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc spare_kind {master_name} {
    regexp {^([A-Z]+[0-9]*)x} $master_name -> kind
    return [string tolower $kind]
}

# ----------------------------------------------------------------------------
# Sets
# ----------------------------------------------------------------------------

# Cells of a set start in rows of spare_row_cells, centred on the site,
# and are legalized with the rest. Every input hangs on a tie-low cell of the set,
# at most spare_tie_fanout inputs each. Outputs stay open.
set spare_cells 0
foreach site $spare_sites {
    lassign $site site_name site_x site_y
    set origin_x [expr {round($site_x * $micron)}]
    set origin_y [expr {round($site_y * $micron)}]
    set members {}
    foreach {master_name count} $spare_mix {
        set master [$database findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: no cell $master_name"
        }
        for {set index 0} {$index < $count} {incr index} {
            set name "${site_name}_[spare_kind $master_name]_$index"
            lappend members [odb::dbInst_create $block $master $name]
        }
    }

    set inputs {}
    foreach inst $members {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
    }

    lassign $::tech(tie_low) tie_master_name tie_pin
    set tie_master [$database findMaster $tie_master_name]
    set ties [expr {([llength $inputs] + $spare_tie_fanout - 1) / $spare_tie_fanout}]
    for {set tie 0} {$tie < $ties} {incr tie} {
        set tie_inst [odb::dbInst_create $block $tie_master "${site_name}_tie_$tie"]
        set net [odb::dbNet_create $block "${site_name}_low_$tie"]
        [$tie_inst findITerm $tie_pin] connect $net
        foreach iterm [lrange $inputs [expr {$tie * $spare_tie_fanout}] \
                [expr {($tie + 1) * $spare_tie_fanout - 1}]] {
            $iterm connect $net
        }
        lappend members $tie_inst
    }

    set row_width 0
    foreach inst [lrange $members 0 [expr {$spare_row_cells - 1}]] {
        incr row_width [[$inst getMaster] getWidth]
    }
    set origin_x [expr {$origin_x - $row_width / 2}]
    set column 0
    set row 0
    set x $origin_x
    foreach inst $members {
        if {$column == $spare_row_cells} {
            set column 0
            set x $origin_x
            incr row
        }
        $inst setLocation $x [expr {$origin_y + $row * $row_height}]
        $inst setPlacementStatus PLACED
        set x [expr {$x + [[$inst getMaster] getWidth]}]
        incr column
    }
    incr spare_cells [llength $members]
    puts [format "spares: %s at x %.1f y %.1f um, %d cells, %d ties" \
        $site_name $site_x $site_y [llength $members] $ties]
}

global_connect

# Repair and resizing leave the spares and their tie nets alone.
set_dont_touch [get_cells ${spare_prefix}_*]
set_dont_touch [get_nets ${spare_prefix}_*]

puts "spares: [llength $spare_sites] sets, $spare_cells cells"
