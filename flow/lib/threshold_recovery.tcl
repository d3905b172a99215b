# ============================================================================
# threshold_recovery.tcl : raise thresholds on paths with slack
# ============================================================================

# Each SLVT or LVT cell is moved to the highest threshold whose setup slack,
# read at every pin of the cell, stays above the margin. SLVT cells go
# first, because one of them leaks about ten times as much as an RVT cell.
# A cell of another threshold has the same outline and pins, so the wires
# stay. The clock tree and clock gates keep their cells.
proc threshold_recovery {margin} {
    set block [ord::get_db_block]
    set order {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*)_(SL|L)$} $master -> base flavour]} {
            continue
        }
        if {[string match ICG* $master] || [$inst isDoNotTouch]
            || [regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
            continue
        }
        set on_clock 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                set on_clock 1
            }
        }
        if {$on_clock} {
            continue
        }
        lappend order [list [expr {$flavour eq "SL" ? 0 : 1}] $inst $base $flavour]
    }

    set raised [dict create SL 0 L 0]
    set undo   [dict create]
    set kept 0
    foreach entry [lsort -integer -index 0 $order] {
        lassign $entry rank inst base flavour
        set name [string map {\\ {}} [$inst getName]]
        set pins [get_pins -of_objects [get_cells $name]]
        if {[cell_slack $pins] < $margin} {
            incr kept
            continue
        }
        set choices [expr {$flavour eq "SL" ? {R L} : {R}}]
        set done 0
        foreach target $choices {
            replace_cell $name ${base}_$target
            if {[cell_slack $pins] >= $margin} {
                dict incr raised $flavour
                dict set undo $name ${base}_$flavour
                set done 1
                break
            }
        }
        if {!$done} {
            replace_cell $name ${base}_$flavour
            incr kept
        }
    }
    puts "threshold: [dict get $raised SL] SLVT and [dict get $raised L] LVT cells raised,\
        $kept kept within $margin ps of the clock"

    # A raised cell also loads its driver a little more, which slows the
    # other loads of that net without a look at their paths. Paths that fall
    # under the margin get their raised cells back.
    set taken_back 0
    for {set round 0} {$round < 20} {incr round} {
        set ends [find_timing_paths -path_delay max -slack_max $margin -group_path_count 1000 \
                      -endpoint_path_count 1]
        set undone 0
        foreach end $ends {
            foreach point [get_property $end points] {
                set name [regsub {/[^/]*$} [get_full_name [get_property $point pin]] ""]
                if {[dict exists $undo $name]} {
                    replace_cell $name [dict get $undo $name]
                    dict unset undo $name
                    incr undone
                }
            }
        }
        incr taken_back $undone
        if {$undone == 0} {
            break
        }
    }
    puts "threshold: $taken_back raised cells taken back on paths under the margin"
}

proc cell_slack {pins} {
    set worst 1e9
    foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}
