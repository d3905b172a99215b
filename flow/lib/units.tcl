# ============================================================================
# units.tcl : unit regions from the data flow
# ============================================================================

# Each unit's cells are those that carry its name, and the logic in the
# input cones of its registers, traced back to the next register, port or
# macro. Logic that feeds several units goes to the first one to reach it,
# taken in the order given.
proc unit_members {patterns} {
    set block   [ord::get_db_block]
    set owner   [dict create]
    set members [dict create]
    set pending {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst isFixed]} {
            continue
        }
        set name [string map {\\ {}} [$inst getName]]
        foreach {unit pattern} $patterns {
            if {[regexp $pattern $name]} {
                dict set owner $name $unit
                dict lappend members $unit $inst
                lappend pending $inst
                break
            }
        }
    }

    while {[llength $pending] > 0} {
        set next {}
        foreach inst $pending {
            set unit [dict get $owner [string map {\\ {}} [$inst getName]]]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} {
                    continue
                }
                foreach driver [$net getITerms] {
                    if {![$driver isOutputSignal]} {
                        continue
                    }
                    set source [$driver getInst]
                    set master [$source getMaster]
                    if {[$master isBlock] || [$master isSequential] || [$source isFixed]} {
                        continue
                    }
                    set name [string map {\\ {}} [$source getName]]
                    if {[dict exists $owner $name]} {
                        continue
                    }
                    dict set owner $name $unit
                    dict lappend members $unit $source
                    lappend next $source
                }
            }
        }
        set pending $next
    }

    foreach {unit pattern} $patterns {
        if {![dict exists $members $unit]} {
            error "units: no cell matches $pattern for $unit"
        }
    }
    return $members
}

proc unit_area {insts} {
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($micron * $micron)}]
    }
    return $area
}

# The unit's cells are held to its boxes (in um) by an inclusive region,
# which other cells may still enter.
proc unit_region {unit insts boxes} {
    set block  [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $unit]
    $region setRegionType INCLUSIVE
    set room 0.0
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        odb::dbBox_create $region [expr {round($x1 * $micron)}] [expr {round($y1 * $micron)}] \
            [expr {round($x2 * $micron)}] [expr {round($y2 * $micron)}]
        set room [expr {$room + ($x2 - $x1) * ($y2 - $y1)}]
    }
    set group [odb::dbGroup_create $region $unit]
    foreach inst $insts {
        $group addInst $inst
    }
    set text {}
    foreach box $boxes {
        lappend text [format "(%.1f %.1f %.1f %.1f)" {*}$box]
    }
    puts [format "units: %-12s %5d cells, %7.1f um2 in %7.1f um2 of boxes %s" $unit [llength $insts] \
        [unit_area $insts] $room [join $text " "]]
}

# Regions steer global placement alone. They are taken off before repair
# and legalization, so that the buffers and clock cells added later, which
# join no group, may stand among the units' cells.
proc unit_regions_clear {} {
    set block [ord::get_db_block]
    set count 0
    foreach region [$block getRegions] {
        foreach group [$region getGroups] {
            foreach inst [$group getInsts] {
                $group removeInst $inst
            }
            odb::dbGroup_destroy $group
        }
        odb::dbRegion_destroy $region
        incr count
    }
    puts "units: $count regions taken off after global placement"
}
