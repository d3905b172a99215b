# ============================================================================
# correlate_rc.tcl : estimated parasitics and lengths of a routed layout
# ============================================================================

foreach name {OWN_TECH OWN_DEF OWN_SDC OWN_SETTINGS OWN_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "correlate_rc: $name is not set"
        exit 1
    }
}
foreach path [concat $::env(OWN_TECH) $::env(OWN_DEF) $::env(OWN_SDC) $::env(OWN_SETTINGS)] {
    if {![file exists $path]} {
        puts "correlate_rc: no file $path"
        exit 1
    }
}
set out $::env(OWN_OUT)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

source $::env(OWN_TECH)
foreach settings $::env(OWN_SETTINGS) {
    source $settings
}
foreach library [concat $::tech(slow_libs) $::tech(macro_libs)] {
    read_liberty $library
}
read_lef $::tech(tech_lef)
foreach lef [concat $::tech(cell_lefs) $::tech(macro_lefs)] {
    read_lef $lef
}
read_def $::env(OWN_DEF)

set ::clock_tree_built 1
read_sdc $::env(OWN_SDC)

# ----------------------------------------------------------------------------
# Estimates with the flow's wire values
# ----------------------------------------------------------------------------

source $::tech(platform_dir)/setRC.tcl
if {[info exists wire_layer_rc]} {
    foreach {layer resistance capacitance} $wire_layer_rc {
        set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
    }
}
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal [join $::tech(signal_layers) -] -clock [join $::tech(clock_layers) -]
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

estimate_parasitics -placement -spef_file $out/placement.spef

# Lengths by layer of the routed wires, taken before the wires go
report_wire_length -net [get_nets *] -detailed_route -verbose -file $out/routed_length.txt

# The flow's global-route stage writes its own estimate, which is taken
# when given. A fresh global route here assigns layers differently.
if {[info exists ::env(OWN_FLOW_ROUTES)] && $::env(OWN_FLOW_ROUTES) ne ""} {
    puts "correlate_rc: written to $out, global routes from the flow"
    exit 0
}

# The global router leaves nets that carry wires alone, so the signal wires
# are removed from this session's copy of the layout first.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -allow_congestion
estimate_parasitics -global_routing -spef_file $out/global_route.spef
report_wire_length -net [get_nets *] -global_route -verbose -file $out/global_length.txt
puts "correlate_rc: written to $out"
