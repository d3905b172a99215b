# ============================================================================
# place.tcl : global placement, scan, spares, repair and legalization
# ============================================================================

source [file dirname [info script]]/load.tcl

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# Units that the block places by its data flow get their regions first.
if {[file exists $::env(FLOW_BLOCK)/units.tcl]} {
    source [file dirname [info script]]/units.tcl
    source $::env(FLOW_BLOCK)/units.tcl
}

record_repairs start
global_placement -timing_driven -routability_driven -density $place_density
record_repairs global_placement
if {[info procs unit_regions_clear] ne ""} {
    unit_regions_clear
}

source [file dirname [info script]]/scan_chains.tcl
source [file dirname [info script]]/spares.tcl
record_repairs spares

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

# Repair leaves the nets of ports under case analysis unbuffered. The case
# on scan_en is lifted for this step, so that its loads get a buffer tree.
estimate_parasitics -placement
unset_case_analysis [get_ports $scan_enable_port]
repair_design
set_case_analysis 0 [get_ports $scan_enable_port]
record_repairs repair_design
source [file dirname [info script]]/ties.tcl
detailed_placement

repair_timing -setup -setup_margin $place_setup_margin
record_repairs repair_timing_setup
detailed_placement
improve_placement
check_placement -verbose

save_stage

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
source [file dirname [info script]]/report.tcl
