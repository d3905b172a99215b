# ============================================================================
# idle_power.tcl : standard-cell power of each activity file
# ============================================================================

foreach name {OWN_TECH OWN_DEF OWN_SDC OWN_PARASITICS OWN_ACTIVITY OWN_SCOPE OWN_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "idle_power: $name is not set"
        exit 1
    }
}
foreach path [concat $::env(OWN_TECH) $::env(OWN_DEF) $::env(OWN_SDC)] {
    if {![file exists $path]} {
        puts "idle_power: no file $path"
        exit 1
    }
}

# ----------------------------------------------------------------------------
# Design at the typical corner
# ----------------------------------------------------------------------------

source $::env(OWN_TECH)
foreach library [concat $::tech(typical_libs) $::tech(macro_libs)] {
    read_liberty $library
}
read_lef $::tech(tech_lef)
foreach lef [concat $::tech(cell_lefs) $::tech(macro_lefs)] {
    read_lef $lef
}
read_def $::env(OWN_DEF)
source $::tech(platform_dir)/setRC.tcl

set ::clock_tree_built 1
read_sdc $::env(OWN_SDC)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The kit's RC rules give the top supply layers no resistance; only signal
# nets are extracted here, so the gap does not matter.
if {$::env(OWN_PARASITICS) eq "extract"} {
    extract_parasitics -ext_model_file $::tech(platform_dir)/rcx_patterns.rules
    write_spef $::env(OWN_OUT)/power.spef
    read_spef $::env(OWN_OUT)/power.spef
} else {
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Power of each run
# ----------------------------------------------------------------------------

foreach {run activity} $::env(OWN_ACTIVITY) {
    if {![file exists $activity]} {
        puts "idle_power: no activity file $activity"
        exit 1
    }
    read_saif -scope $::env(OWN_SCOPE) $activity
    report_activity_annotation > $::env(OWN_OUT)/$run.annotation.rpt
    report_power -digits 6 > $::env(OWN_OUT)/$run.power.rpt
    puts "idle_power: $run read"
}
