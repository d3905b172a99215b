# ============================================================================
# clock_checks.tcl : clock arrivals and clock-tree slews at one corner
# ============================================================================

foreach name {OWN_TECH OWN_DEF OWN_TOP OWN_SDC OWN_PARASITICS OWN_CORNER OWN_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "clock_checks: $name is not set"
        exit 1
    }
}
foreach path [list $::env(OWN_TECH) $::env(OWN_DEF) $::env(OWN_SDC)] {
    if {![file exists $path]} {
        puts "clock_checks: no file $path"
        exit 1
    }
}

# ----------------------------------------------------------------------------
# Design at one corner
# ----------------------------------------------------------------------------

source $::env(OWN_TECH)
set corner $::env(OWN_CORNER)
foreach library [concat $::tech(${corner}_libs) $::tech(macro_libs)] {
    read_liberty $library
}
read_lef $::tech(tech_lef)
foreach lef [concat $::tech(cell_lefs) $::tech(macro_lefs)] {
    read_lef $lef
}
if {[file extension $::env(OWN_DEF)] eq ".v"} {
    read_verilog $::env(OWN_DEF)
    link_design $::env(OWN_TOP)
} else {
    read_def $::env(OWN_DEF)
}

set ::clock_tree_built 1
read_sdc $::env(OWN_SDC)

# A netlist without a layout is timed with pin loads alone.
if {$::env(OWN_PARASITICS) eq "placement"} {
    source $::tech(platform_dir)/setRC.tcl
    estimate_parasitics -placement
} elseif {$::env(OWN_PARASITICS) ne "none"} {
    read_spef $::env(OWN_PARASITICS)
}

set out [open $::env(OWN_OUT) w]
set excluded [expr {[info exists ::env(OWN_EXCLUDE)] ? $::env(OWN_EXCLUDE) : {}}]

# ----------------------------------------------------------------------------
# Clock arrival at every register, and which ones sit on port paths
# ----------------------------------------------------------------------------

# A register is on a port path when a timed path joins it to a port.
proc kept_ports {ports} {
    lmap port $ports {
        if {[get_full_name $port] in $::excluded} {
            continue
        }
        set port
    }
}
set port_registers [dict create]
set inputs  [kept_ports [all_inputs]]
set outputs [kept_ports [all_outputs]]
set ends {}
if {[llength $inputs] > 0} {
    lappend ends {*}[lmap end [find_timing_paths -from $inputs -path_delay max -group_path_count 10000000 \
                                   -endpoint_path_count 1] {get_property $end endpoint}]
}
if {[llength $outputs] > 0} {
    lappend ends {*}[lmap end [find_timing_paths -to $outputs -path_delay max -group_path_count 10000000 \
                                   -endpoint_path_count 1] {get_property $end startpoint}]
}
foreach pin $ends {
    if {![$pin is_top_level_port]} {
        dict set port_registers [get_full_name [$pin instance]] 1
    }
}

foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set instance [get_full_name [$pin instance]]
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
            continue
        }
        set on_port [dict exists $port_registers $instance]
        puts $out "register\t$clock_name\t$instance\t$arrival\t$on_port\t[get_property [$pin instance] ref_name]"
    }
}

# ----------------------------------------------------------------------------
# Slew at every pin of each clock tree
# ----------------------------------------------------------------------------

# The tree is walked from the clock ports through buffers, inverters, gates
# and any other cell, up to register clock pins. It follows the netlist and
# not the timer, because the timer passes no clock through a gate whose test
# enable is held at 1.
foreach clock [all_clocks] {
    set pending [lmap source [get_property $clock sources] {[$source term] net}]
    set seen [dict create]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [get_full_name $net]]} {
            continue
        }
        dict set seen [get_full_name $net] 1
        foreach pin [get_pins -of_objects $net] {
            set instance [$pin instance]
            set cell [get_property $instance ref_name]
            set role [expr {[get_property $pin direction] eq "output" ? "driver" : "load"}]
            if {[string match fake* $cell]} {
                set kind macro
            } elseif {[string match ICG* $cell]} {
                set kind gate
            } elseif {$role eq "load" && [get_property $pin is_register_clock]} {
                set kind register
            } else {
                set kind buffer
            }
            puts $out "slew\t[get_name $clock]\t[get_full_name $pin]\t[get_property $pin slew_max]\t$role\t$cell\t$kind"
            if {$role eq "driver" || [string match fake* $cell]} {
                continue
            }
            if {![string match ICG* $cell] && [get_property $pin is_register_clock]} {
                continue
            }
            foreach output [get_pins -of_objects $instance -filter "direction==output"] {
                set next [$output net]
                if {$next ne "NULL"} {
                    lappend pending $next
                }
            }
        }
    }
}
close $out
puts "clock_checks: $corner written to $::env(OWN_OUT)"
