# ============================================================================
# view_route.tcl : route a parent to every pin of the LEF abstract
# ============================================================================

read_lef $::env(VIEW_TECH_LEF)
read_lef $::env(VIEW_SITE_LEF)
read_lef $::env(VIEW_LEF)
read_liberty $::env(VIEW_LIB)
read_verilog $::env(VIEW_WRAPPER)
link_design $::env(VIEW_WRAPPER_TOP)

# ----------------------------------------------------------------------------
# Parent floorplan
# ----------------------------------------------------------------------------

# The parent leaves 30 um round the block, so that every net runs from the
# parent's edge to its pin over open ground.
set master [[ord::get_db] findMaster $::env(VIEW_CELL)]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set width  [expr {double([$master getWidth]) / $units}]
set height [expr {double([$master getHeight]) / $units}]
set margin 30.24

set sites {}
foreach library [[ord::get_db] getLibs] {
    lappend sites {*}[$library getSites]
}
set site [lindex $sites 0]
initialize_floorplan -site [$site getName] \
    -die_area  [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
    -core_area [list 10.8 10.8 [expr {$width + 2 * $margin - 10.8}] [expr {$height + 2 * $margin - 10.8}]]
source $::env(VIEW_TRACKS)

set instance [lindex [get_cells -filter "ref_name == $::env(VIEW_CELL)" *] 0]
place_macro -macro_name [get_full_name $instance] -location [list $margin $margin] -orientation R0

# ----------------------------------------------------------------------------
# Routes
# ----------------------------------------------------------------------------

set_routing_layers -signal $::env(VIEW_SIGNAL_LAYERS)
place_pins -hor_layers $::env(VIEW_PIN_HORIZONTAL) -ver_layers $::env(VIEW_PIN_VERTICAL)
global_route
detailed_route -output_drc $::env(VIEW_DRC)
check_wiring

set report [open $::env(VIEW_DRC)]
set markers [regexp -all -line {^violation type} [read $report]]
close $report
puts "view_route: [llength [get_nets *]] nets to the block's pins, $markers router markers"
if {$markers > 0} {
    error "view_route: the parent does not route clean to the abstract"
}
