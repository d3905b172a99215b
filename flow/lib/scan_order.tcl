# ============================================================================
# scan_order.tcl : reorder scan chains by clock leaf
# ============================================================================

# Chains are stitched by location before the tree exists, so neighbours on
# a chain often hang on different leaves, and a shift path between two
# leaves needs hold padding wherever the capturing leaf is the later one.
# Once the tree stands, each chain keeps its flops and its two ends, and
# the flops of one leaf follow each other in the order of the placement's
# walk. A leaf's flops share their clock up to one net, so their shift
# paths need no padding, and only the steps between leaves are left to hold
# repair. The placement's list is read, never this stage's own, so that a
# new tree gives the same order as a clean build.

source [file dirname [info script]]/scan_links.tcl

set chain_list $::env(FLOW_OUT)/scan_chains.tsv
set placed_list $::env(FLOW_OUT)/scan_chains_placed.tsv
set instances [dict create]
foreach inst [$block getInsts] {
    dict set instances [string map {\\ {}} [$inst getName]] $inst
}
set chains [dict create]
set stream [open $placed_list]
gets $stream
while {[gets $stream line] >= 0} {
    lassign [split $line \t] chain position name
    if {![dict exists $instances $name]} {
        error "scan: chain $chain lists $name, which is not in the design"
    }
    dict lappend chains $chain [dict get $instances $name]
}
close $stream

proc clock_leaf {flop} {
    set net [[$flop findITerm CLK] getNet]
    return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

# Follows a scan input back through the buffers that repair put on the old
# shift path, and returns them, so that they can go once the path is gone.
proc shift_buffers {pin} {
    set buffers {}
    set net [$pin getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            break
        }
        lappend buffers $driver
        set net [[$driver findITerm A] getNet]
    }
    return $buffers
}

set listing [open $chain_list.partial w]
puts $listing "chain\tposition\tinstance"
set steps_before 0
set steps_after  0
set removed      0
foreach chain [lsort -integer [dict keys $chains]] {
    set flops [dict get $chains $chain]
    set last  [lindex $flops end]

    set groups [dict create]
    foreach flop [lrange $flops 0 end-1] {
        dict lappend groups [clock_leaf $flop] $flop
    }
    set order {}
    dict for {leaf members} $groups {
        lappend order {*}$members
    }
    lappend order $last

    for {set index 1} {$index < [llength $flops]} {incr index} {
        if {[clock_leaf [lindex $flops $index]] ne [clock_leaf [lindex $flops $index-1]]} {
            incr steps_before
        }
        if {[clock_leaf [lindex $order $index]] ne [clock_leaf [lindex $order $index-1]]} {
            incr steps_after
        }
    }

    # The first flop keeps its scan input, and the last one keeps driving the
    # scan output, so only inner links are made again.
    set stale {}
    for {set index 1} {$index < [llength $order]} {incr index} {
        set pin [scan_input [lindex $order $index]]
        lappend stale {*}[shift_buffers $pin]
        $pin connect [output_net [lindex $order $index-1]]
    }
    foreach buffer [lsort -unique $stale] {
        set loads 0
        foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads == 0} {
            set net [[$buffer findITerm Y] getNet]
            odb::dbInst_destroy $buffer
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
            }
            incr removed
        }
    }

    set position 0
    foreach flop $order {
        puts $listing "$chain\t$position\t[string map {\\ {}} [$flop getName]]"
        incr position
    }
}
close $listing
file rename -force $chain_list.partial $chain_list
puts "scan: chains reordered by clock leaf, $steps_before steps between leaves before and $steps_after after,\
    $removed shift buffers left without loads removed"
