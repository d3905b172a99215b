# ============================================================================
# idle_power.tcl : standard-cell power of one activity file
# ============================================================================

foreach name {OWN_TECH OWN_DEF OWN_SDC OWN_PARASITICS OWN_RUN OWN_ACTIVITY OWN_SCOPE OWN_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "idle_power: $name is not set"
        exit 1
    }
}
foreach path [list $::env(OWN_TECH) $::env(OWN_DEF) $::env(OWN_SDC) $::env(OWN_ACTIVITY)] {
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

# The SDC is read as before the tree, so that its port delays name a clock
# alone and go with it below. Delays tied to a reference pin crash the timer
# once their clock is gone.
read_sdc $::env(OWN_SDC)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

if {$::env(OWN_PARASITICS) eq "placement"} {
    estimate_parasitics -placement
} else {
    read_spef $::env(OWN_PARASITICS)
}

# The timer gives every pin of a clock network the clock's full rate, gated
# or not. The clocks are removed once the parasitics are in, so that each pin
# keeps the toggles that the simulation gave it and a stopped clock counts.
delete_clock [all_clocks]

# ----------------------------------------------------------------------------
# Power of the run
# ----------------------------------------------------------------------------

set run $::env(OWN_RUN)
read_saif -scope $::env(OWN_SCOPE) $::env(OWN_ACTIVITY)
report_activity_annotation > $::env(OWN_OUT)/$run.annotation.rpt
report_power -digits 6 > $::env(OWN_OUT)/$run.power.rpt
puts "idle_power: $run done"
