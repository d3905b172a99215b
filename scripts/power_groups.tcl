# ============================================================================
# power_groups.tcl : power of every instance for one activity file
# ============================================================================

foreach name {OWN_TECH OWN_DEF OWN_SDC OWN_PARASITICS OWN_RUN OWN_ACTIVITY OWN_SCOPE OWN_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "power_groups: $name is not set"
        exit 1
    }
}
foreach path [list $::env(OWN_TECH) $::env(OWN_DEF) $::env(OWN_SDC) $::env(OWN_PARASITICS) $::env(OWN_ACTIVITY)] {
    if {![file exists $path]} {
        puts "power_groups: no file $path"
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
read_sdc $::env(OWN_SDC)
read_spef $::env(OWN_PARASITICS)

# Clocks go once the parasitics are in, as in the own power check, so that
# gated clock pins keep their simulated toggles.
delete_clock [all_clocks]

# ----------------------------------------------------------------------------
# Design and instance power
# ----------------------------------------------------------------------------

set run $::env(OWN_RUN)
read_saif -scope $::env(OWN_SCOPE) $::env(OWN_ACTIVITY)
report_activity_annotation > $::env(OWN_OUT)/$run.annotation.rpt
report_power -digits 6 > $::env(OWN_OUT)/$run.power.rpt

# Instance power is read with instance_power in a loop, not with report_power
# -instances, because that report rounds every row to the digits asked for.
# The loop reuses the activity that report_power has propagated, so it adds
# seconds to a run of minutes.
set scene [sta::cmd_scene]
set stream [open $::env(OWN_OUT)/$run.instances.tsv w]
puts $stream "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set count 0
foreach instance [sta::network_leaf_instances] {
    lassign [sta::instance_power $instance $scene] internal switching leakage total
    set cell [get_property $instance ref_name]
    puts $stream [format "%s\t%s\t%.9e\t%.9e\t%.9e\t%.9e" [get_full_name $instance] $cell \
                      $internal $switching $leakage $total]
    incr count
}
close $stream
puts "power_groups: $run done, $count instances"
