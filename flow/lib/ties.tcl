# ============================================================================
# ties.tcl : share tie cells between nearby loads
# ============================================================================

# Repair gives every constant input a tie cell of its own, most of them on
# the unused set or reset pins of flops that stand together, so loads within
# a square of the set distance share one tie, up to the set fanout.
# Spare cells keep their own ties. Later repair would give each load its
# own tie again, so a shared tie and its net are marked dont_touch.

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set square [expr {round($tie_share_distance * $micron)}]

set kept    0
set removed 0
set keepers {}
foreach {master_name pin_name} [concat $::tech(tie_high) $::tech(tie_low)] {
    set buckets [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name
            || [string match ${spare_prefix}_* [$inst getName]]
            || [$inst isDoNotTouch]} {
            continue
        }
        set output [$inst findITerm $pin_name]
        if {[$output getNet] eq "NULL"} {
            continue
        }
        foreach load [[$output getNet] getITerms] {
            if {[$load isOutputSignal]} {
                continue
            }
            lassign [$load getAvgXY] found x y
            if {!$found} {
                lassign [[$load getInst] getLocation] x y
            }
            dict lappend buckets "[expr {$x / $square}] [expr {$y / $square}]" [list $load $inst $x $y]
        }
    }

    dict for {bucket loads} $buckets {
        set loads [lsort -integer -index 2 [lsort -integer -index 3 $loads]]
        for {set first 0} {$first < [llength $loads]} {incr first $tie_share_fanout} {
            set group [lrange $loads $first [expr {$first + $tie_share_fanout - 1}]]
            set keeper [lindex $group 0 1]
            set net [[$keeper findITerm $pin_name] getNet]
            foreach entry $group {
                lassign $entry load tie
                if {[$load getNet] ne $net} {
                    $load connect $net
                }
            }
            lappend keepers $keeper $net
            incr kept
        }
    }

    # Ties left without a load go.
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name
            || [string match ${spare_prefix}_* [$inst getName]]} {
            continue
        }
        set net [[$inst findITerm $pin_name] getNet]
        set loads 0
        if {$net ne "NULL"} {
            foreach other [$net getITerms] {
                if {[$other isInputSignal]} {
                    incr loads
                }
            }
        }
        if {$loads == 0} {
            odb::dbInst_destroy $inst
            if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
            }
            incr removed
        }
    }
}
foreach {keeper net} $keepers {
    $keeper setDoNotTouch 1
    $net setDoNotTouch 1
}
puts "ties: $kept ties serve their loads within $tie_share_distance um squares, $removed removed"
