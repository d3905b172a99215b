# ============================================================================
# load.tcl : libraries, design and constraints of a stage
# ============================================================================

source $::env(FLOW_TECH)
source $::env(FLOW_BLOCK)/setup.tcl

# ----------------------------------------------------------------------------
# Libraries and design
# ----------------------------------------------------------------------------

# The cell libraries go first, since the first one read sets the SDC units.
# A stage that names its corners gets each corner's cells with the macros'
# typical views, and otherwise the slow corner alone.
if {[info exists corners]} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach library [concat $::tech(${corner}_libs) $::tech(macro_libs)] {
            read_liberty -corner $corner $library
        }
    }
} else {
    foreach library [concat $::tech(slow_libs) $::tech(macro_libs)] {
        read_liberty $library
    }
}

if {[file extension $::env(FLOW_INPUT)] eq ".v"} {
    read_lef $::tech(tech_lef)
    foreach lef [concat $::tech(cell_lefs) $::tech(macro_lefs)] {
        read_lef $lef
    }
    read_verilog $::env(FLOW_INPUT)
    link_design $design
} else {
    read_db $::env(FLOW_INPUT)
}

read_sdc $::env(FLOW_SDC)

# ----------------------------------------------------------------------------
# Wires and cells
# ----------------------------------------------------------------------------

source $::tech(platform_dir)/setRC.tcl
foreach {layer resistance capacitance} $wire_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}

# The kit gives the top supply layers no resistance, which stops drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set_dont_use $::tech(dont_use)

# Routing layers need the track grid, which a netlist gets in its floorplan.
proc set_layers {} {
    set_routing_layers -signal [join $::tech(signal_layers) -] \
                       -clock  [join $::tech(clock_layers) -]
}
if {[file extension $::env(FLOW_INPUT)] ne ".v"} {
    set_layers
}

# ----------------------------------------------------------------------------
# Repair record
# ----------------------------------------------------------------------------

# Each repair step lists the cells that it left in, so that the repair
# cells of the final layout can be traced to their cause.
proc record_repairs {step} {
    set path $::env(FLOW_OUT)/reports/$::env(FLOW_STAGE).repairs.tsv
    if {![info exists ::recorded_cells]} {
        file mkdir [file dirname $path]
        set channel [open $path w]
        puts $channel "step\tinstance\tcell"
        close $channel
        set ::recorded_cells [dict create]
        foreach inst [[ord::get_db_block] getInsts] {
            dict set ::recorded_cells [$inst getName] 1
        }
        return
    }
    set channel [open $path a]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $::recorded_cells $name]} {
            dict set ::recorded_cells $name 1
            puts $channel "$step\t$name\t[[$inst getMaster] getName]"
        }
    }
    close $channel
}

# ----------------------------------------------------------------------------
# Stage output
# ----------------------------------------------------------------------------

# The database is written last and renamed into place, so that make never
# takes a stage that stopped halfway for a finished one.
proc save_stage {} {
    set base $::env(FLOW_OUT)/$::env(FLOW_STAGE)
    write_def $base.def
    write_db  $base.partial.odb
    file rename -force $base.partial.odb $base.odb
}
