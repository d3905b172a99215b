# ============================================================================
# scan_chains.tcl : stitch the scan chains by location
# ============================================================================

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

source [file dirname [info script]]/scan_links.tcl

proc scan_flops {clock} {
    set flops {}
    foreach register [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
        set inst [sta::sta_to_db_inst $register]
        if {[scan_input $inst] ne ""} {
            lappend flops $inst
        }
    }
    return $flops
}

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

# A chain runs west through the lower half of its band and back east
# through the upper half, so that both of its ends lie near the east edge,
# where its scan pins are. Each half is walked in columns, up and down.
proc walk {flops} {
    set keyed {}
    foreach flop $flops {
        lappend keyed [list [lindex [$flop getLocation] 1] $flop]
    }
    set keyed  [lsort -integer -index 0 $keyed]
    set middle [expr {[llength $keyed] / 2}]
    set column_width [expr {8 * [[[lindex [$::block getRows] 0] getSite] getHeight]}]

    set order {}
    foreach half [list [lrange $keyed 0 [expr {$middle - 1}]] [lrange $keyed $middle end]] \
            heading {west east} {
        set columns {}
        foreach entry $half {
            set flop [lindex $entry 1]
            lassign [$flop getLocation] x y
            set column [expr {$x / $column_width}]
            lappend columns [list $column [expr {$column % 2 ? -$y : $y}] $flop]
        }
        set sense   [expr {$heading eq "west" ? "-decreasing" : "-increasing"}]
        set columns [lsort -integer -index 1 $columns]
        set columns [lsort -integer -index 0 $sense $columns]
        foreach entry $columns {
            lappend order [lindex $entry 2]
        }
    }
    return $order
}

# The scan output was tied low in the netlist, through a port buffer. Once
# the chain drives the port, that constant cone (buffers and tie cell) goes,
# so no cell is left driving a net of the port's name.
proc drop_constant_cone {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    set sources {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![string match TIE* $master] && ![string match BUF* $master]} {
            return
        }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend sources [$input getNet]
            }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach source $sources {
        drop_constant_cone $source
    }
}

proc drive_output {name net} {
    set bterm [$::block findBTerm $name]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
    drop_constant_cone $old
}

proc stitch {chain flops} {
    set previous [port_net "scan_in\[$chain\]"]
    foreach flop $flops {
        [scan_input $flop] connect $previous
        set previous [output_net $flop]
    }
    drive_output "scan_out\[$chain\]" $previous
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# The core flops are cut into bands of equal count from south to north,
# one band a chain. The timer's flops make the last chain.
set core_flops [scan_flops $scan_core_clock]
set keyed {}
foreach flop $core_flops {
    lappend keyed [list [lindex [$flop getLocation] 1] $flop]
}
set core_flops [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]

set chains {}
set count [llength $core_flops]
for {set chain 0} {$chain < $scan_core_chains} {incr chain} {
    set first [expr {$chain * $count / $scan_core_chains}]
    set last  [expr {($chain + 1) * $count / $scan_core_chains - 1}]
    lappend chains [walk [lrange $core_flops $first $last]]
}
lappend chains [walk [scan_flops $scan_timer_clock]]

set listing [open $::env(FLOW_OUT)/scan_chains_placed.tsv w]
puts $listing "chain\tposition\tinstance"
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set flops [lindex $chains $chain]
    if {[llength $flops] == 0} {
        puts "scan: warning, chain $chain has no scan flops and stays unstitched"
        continue
    }
    foreach flop $flops {
        foreach pattern $scan_keep {
            if {[string match $pattern [$flop getName]]} {
                error "scan: kept flop [$flop getName] is in chain $chain"
            }
        }
    }
    stitch $chain $flops
    set position 0
    set muxed    0
    foreach flop $flops {
        puts $listing "$chain\t$position\t[string map {\\ {}} [$flop getName]]"
        incr position
        if {[$flop findITerm SI] eq "NULL"} {
            incr muxed
        }
    }
    puts "scan: chain $chain, [llength $flops] flops, $muxed of them behind a scan mux"
}
close $listing
