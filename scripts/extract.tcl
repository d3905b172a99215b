# ============================================================================
# extract.tcl : parasitics of a routed layout by the kit's rules
# ============================================================================

foreach name {OWN_TECH OWN_DEF OWN_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "extract: $name is not set"
        exit 1
    }
}
foreach path [list $::env(OWN_TECH) $::env(OWN_DEF)] {
    if {![file exists $path]} {
        puts "extract: no file $path"
        exit 1
    }
}

source $::env(OWN_TECH)
read_lef $::tech(tech_lef)
foreach lef [concat $::tech(cell_lefs) $::tech(macro_lefs)] {
    read_lef $lef
}
read_def $::env(OWN_DEF)

# A placed layout would extract to pins alone and pass for a routed one.
set wired 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        incr wired
    }
}
if {$wired == 0} {
    puts "extract: $::env(OWN_DEF) has no routed wires"
    exit 1
}

extract_parasitics -ext_model_file $::tech(platform_dir)/rcx_patterns.rules
write_spef $::env(OWN_SPEF).partial
file rename -force $::env(OWN_SPEF).partial $::env(OWN_SPEF)
puts "extract: $wired routed nets written to $::env(OWN_SPEF)"
