# ============================================================================
# cts.tcl : clock tree, then setup and hold repair
# ============================================================================

set corners {slow fast}
source [file dirname [info script]]/load.tcl
source $::env(FLOW_BLOCK)/clock.tcl

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Repair left a few ports straight on logic or on a flop, which the sign-off
# checks refuse, so every switching port gets a buffer of its own.
record_repairs start
buffer_ports -buffer_cell [lindex $::tech(port_buffer) 0]
record_repairs buffer_ports
detailed_placement

# ----------------------------------------------------------------------------
# Clock wires
# ----------------------------------------------------------------------------

# The kit's clock wire value (51 ohm/um) suits the lowest layers. The tree
# is routed on M4 to M7, so it is estimated with M5's values (19 ohm/um).
set_wire_rc -clock -layer $clock_wire_layer

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------

# The builder puts macros on a tree of their own and clocks them well ahead
# of the flops, so their clock pins leave the source net until the register
# tree stands.
set source_net [[$block findBTerm $macro_clock_port] getNet]
set macro_pins {}
foreach iterm [$source_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend macro_pins $iterm
    }
}
foreach iterm $macro_pins {
    $iterm disconnect
}
puts "clock: [llength $macro_pins] macro clock pins off $macro_clock_port"

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

clock_tree_synthesis -root_buf $::tech(clock_root_buffer) -buf_list $::tech(clock_buffers) \
    -max_skew $clock_max_skew -max_slew $clock_slew_aim -max_sink_slew $clock_sink_slew \
    -distance_between_buffers $clock_buffer_distance -no_inverters

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# The gates stay where placement put them, next to their registers. The
# distance from each to the centre of the clock pins behind it is logged.
set gate_count 0
set worst_gate ""
set worst_distance 0.0
foreach inst [$block getInsts] {
    if {![string match $clock_gate_pattern [[$inst getMaster] getName]]} {
        continue
    }
    set pins {}
    set pending [list [[$inst findITerm GCLK] getNet]]
    while {[llength $pending] > 0} {
        set net     [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                lappend pending [[[$iterm getInst] findITerm Y] getNet]
            } else {
                lappend pins $iterm
            }
        }
    }
    if {[llength $pins] == 0} {
        continue
    }
    set x 0.0
    set y 0.0
    foreach iterm $pins {
        lassign [$iterm getAvgXY] found pin_x pin_y
        set x [expr {$x + $pin_x / [llength $pins]}]
        set y [expr {$y + $pin_y / [llength $pins]}]
    }
    lassign [$inst getLocation] gate_x gate_y
    set distance [expr {(abs($gate_x - $x) + abs($gate_y - $y)) / $micron}]
    if {$distance > $worst_distance} {
        set worst_distance $distance
        set worst_gate [$inst getName]
    }
    incr gate_count
}
puts [format "clock: %d gates, farthest %.1f um from the centre of its registers (%s)" \
    $gate_count $worst_distance $worst_gate]

# ----------------------------------------------------------------------------
# Macros onto the register tree
# ----------------------------------------------------------------------------

proc is_buffer {inst} {
    string match BUF* [[$inst getMaster] getName]
}

proc register_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || [is_buffer $inst]} {
            continue
        }
        if {[string match $::clock_gate_pattern [[$inst getMaster] getName]]} {
            continue
        }
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# Leaf buffers of the ungated tree: reached from the source through buffers
# alone, and driving register clock pins.
set leaves  {}
set pending [list $source_net]
while {[llength $pending] > 0} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![is_buffer $inst]} {
            continue
        }
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                continue
            }
            if {[llength [register_sinks [$output getNet]]] > 0} {
                lappend leaves $inst
            }
            lappend pending [$output getNet]
        }
    }
}
if {[llength $leaves] == 0} {
    error "clock: no ungated leaf buffer on $macro_clock_port"
}

# Hung on a leaf net, the macro pins' load and wire slowed its registers, so
# each macro gets a copy of the nearest leaf buffer instead, fed from the
# same net and placed beside its clock pins outside the keep-out.
set macro_clocks [dict create]
foreach iterm $macro_pins {
    dict lappend macro_clocks [$iterm getInst] $iterm
}
set index 0
dict for {inst pins} $macro_clocks {
    set pin_box [[lindex $pins 0] getBBox]
    set pin_x   [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y   [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best    ""
    foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }

    set macro_box [$inst getBBox]
    set offset [expr {round(($macro_halo_x + 0.5) * $micron)}]
    if {$pin_x - [$macro_box xMin] > [$macro_box xMax] - $pin_x} {
        set x [expr {[$macro_box xMax] + $offset}]
    } else {
        set x [expr {[$macro_box xMin] - $offset - [[$best getMaster] getWidth]}]
    }

    # The buffer and its net are named apart, since a parasitics file reads
    # a net's inner node as a pin of the instance of the same name.
    set name   "clock_macro_$index"
    set buffer [odb::dbInst_create $block [$best getMaster] ${name}_buffer]
    set net    [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    foreach iterm [$best getITerms] {
        if {[$iterm isInputSignal]} {
            [$buffer findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        } elseif {[$iterm isOutputSignal]} {
            [$buffer findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    foreach iterm $pins {
        $iterm connect $net
    }
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    puts [format "clock: %s fed by %s, a copy of %s %.1f um away" [$inst getName] [$buffer getName] \
        [$best getName] [expr {double($best_distance) / $micron}]]
    incr index
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

source [file dirname [info script]]/scan_order.tcl

global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Constraints behind the tree
# ----------------------------------------------------------------------------

# The port budgets are read again from the mean arrival of the tree.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock-tree slew
# ----------------------------------------------------------------------------

# The builder bounds the slew at register pins alone. A buffer whose net
# reads over the aim anywhere, at a macro pin, a gate or a buffer further
# down, is sized up the clock buffer list until the net meets it.
repair_clock_nets
estimate_parasitics -placement

set clock_sizes [concat $::tech(clock_buffers) $::tech(clock_root_buffer)]

proc clock_tree_buffers {} {
    set buffers {}
    set seen    [dict create]
    set pending {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend pending [[$source term] net]
        }
    }
    while {[llength $pending] > 0} {
        set net     [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || [dict exists $seen [get_full_name $net]]} {
            continue
        }
        dict set seen [get_full_name $net] 1
        foreach pin [get_pins -of_objects $net] {
            if {[get_property $pin direction] eq "output"} {
                continue
            }
            set instance [$pin instance]
            set cell     [get_property $instance ref_name]
            if {![string match BUF* $cell] && ![string match ICG* $cell]} {
                continue
            }
            if {[string match BUF* $cell]} {
                lappend buffers $instance
            }
            foreach output [get_pins -of_objects $instance -filter "direction==output"] {
                lappend pending [$output net]
            }
        }
    }
    return $buffers
}

proc net_slew {instance} {
    set worst 0.0
    foreach output [get_pins -of_objects $instance -filter "direction==output"] {
        foreach pin [get_pins -of_objects [$output net]] {
            set slew [get_property $pin slew_max]
            if {$slew ne "" && $slew ne "INF" && $slew > $worst} {
                set worst $slew
            }
        }
    }
    return $worst
}

set sized 0
for {set round 0} {$round < 4} {incr round} {
    set over {}
    foreach instance [clock_tree_buffers] {
        if {[net_slew $instance] > $clock_slew_aim} {
            lappend over $instance
        }
    }
    set changed 0
    foreach instance $over {
        set index [lsearch -exact $clock_sizes [get_property $instance ref_name]]
        if {$index < 0 || $index + 1 >= [llength $clock_sizes]} {
            continue
        }
        replace_cell $instance [lindex $clock_sizes [expr {$index + 1}]]
        incr changed
    }
    if {$changed == 0} {
        break
    }
    incr sized $changed
    detailed_placement
    estimate_parasitics -placement
}

set worst_pin  ""
set worst_slew 0.0
set still_over 0
foreach instance [clock_tree_buffers] {
    set slew [net_slew $instance]
    if {$slew > $clock_slew_aim} {
        incr still_over
    }
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $instance]
    }
}
puts [format "clock: %d buffers sized up, %d nets still over the aim of %.1f ps, worst %.1f ps behind %s" \
    $sized $still_over $clock_slew_aim $worst_slew $worst_pin]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

record_repairs clock_tree
repair_timing -setup -setup_margin $cts_setup_margin
record_repairs repair_timing_setup

# Setup repair spends leakage on every path that it touches, and on a
# placement it aims past the margin. Slack beyond the margin is given back
# by threshold and size before hold repair, so that hold sees the final
# cells.
repair_timing -recover_power 100 -setup_margin $cts_setup_margin
detailed_placement

# The case on scan_en is lifted for hold repair, so that the shift paths
# into the scan inputs are padded too. The setup margin keeps hold repair
# from spending the setup slack that the step before it made. Setup from
# scan_en is cut for this step. The enable is static in this mode, and its
# paths into the tick_clk flops see 4 ps between the edges of the two
# clocks, so the repair would slow the functional paths chasing a setup it
# can never meet.
unset_case_analysis [get_ports $scan_enable_port]
set_false_path -setup -from [get_ports $scan_enable_port]
repair_timing -hold -hold_margin $hold_margin -setup_margin $cts_setup_margin
record_repairs repair_timing_hold
unset_path_exceptions -setup -from [get_ports $scan_enable_port]
set_case_analysis 0 [get_ports $scan_enable_port]

detailed_placement
check_placement -verbose
global_connect

save_stage

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
source [file dirname [info script]]/report.tcl
