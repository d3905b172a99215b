# ============================================================================
# view_macro_paths.tcl : port paths that start or end at a macro
# ============================================================================

# A port arc of the hand-off views rests on a macro's typical view when its
# path starts at a macro output or ends at a macro input. This lists every
# such path in one mode, and fails on one.

source $::env(FLOW_TECH)

read_lef $::tech(tech_lef)
foreach lef [concat $::tech(cell_lefs) $::tech(macro_lefs)] {
    read_lef $lef
}
foreach library [concat $::tech(slow_libs) $::tech(macro_libs)] {
    read_liberty $library
}
read_verilog $::env(VIEW_NETLIST)
link_design $::env(VIEW_TOP)

set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [get_cells [$inst getName]]
    }
}
if {[llength $macros] == 0} {
    puts "view_macro_paths: no macro in $::env(VIEW_NETLIST)"
    exit 1
}

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

proc endpoints {paths} {
    set names {}
    foreach path $paths {
        lappend names "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
    }
    return [lsort -unique $names]
}

set mode $::env(VIEW_MODE)
read_sdc $::env(VIEW_SDC)
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
        lappend inputs $port
    }
}
set options {-unconstrained -path_delay min_max -group_path_count 100000 -endpoint_path_count 1}

# The same search without the macros is the control, and must find paths.
set from_inputs [llength [find_timing_paths -from $inputs {*}$options]]
set to_outputs  [llength [find_timing_paths -to [all_outputs] {*}$options]]
set into   [endpoints [find_timing_paths -from $inputs -to $macros {*}$options]]
set out_of [endpoints [find_timing_paths -from $macros -to [all_outputs] {*}$options]]

set report [open $::env(VIEW_REPORT) w]
set line [format "view_macro_paths: %s: %d macros, %d input ports, %d output ports; %d input paths end at a macro, %d output paths start at one (controls: %d paths from inputs, %d to outputs)" \
    $mode [llength $macros] [llength $inputs] [llength [all_outputs]] \
    [llength $into] [llength $out_of] $from_inputs $to_outputs]
puts $line
puts $report $line
foreach path [concat $into $out_of] {
    puts "view_macro_paths: $mode: port path at a macro: $path"
    puts $report "  $path"
}
close $report

if {$from_inputs == 0 || $to_outputs == 0} {
    puts "view_macro_paths: $mode: the control search found no port path, so nothing is judged"
    exit 1
}
if {[llength $into] + [llength $out_of] > 0} {
    puts "view_macro_paths: $mode: FAIL"
    exit 1
}
puts "view_macro_paths: $mode: no port path starts or ends at a macro"
