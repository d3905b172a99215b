# ============================================================================
# finish.tcl : final database, netlist, parasitics and abstract
# ============================================================================

set corners {slow fast}
source [file dirname [info script]]/load.tcl

set views_dir $::env(FLOW_VIEWS)
file mkdir $views_dir

# ----------------------------------------------------------------------------
# Database and netlist
# ----------------------------------------------------------------------------

save_stage

# Fill, decap and tap cells have no function, so the netlist leaves them out.
set physical_only {}
foreach master [concat $::tech(fill_cells) $::tech(tap_cell)] {
    foreach suffix {R L SL} {
        set name [regsub {_R$} $master _$suffix]
        if {[[ord::get_db] findMaster $name] ne "NULL"} {
            lappend physical_only $name
        }
    }
}
write_verilog -remove_cells $physical_only $::env(FLOW_OUT)/$::env(FLOW_STAGE).v

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $::tech(platform_dir)/rcx_patterns.rules
write_spef $::env(FLOW_OUT)/$::env(FLOW_STAGE).spef
foreach corner $corners {
    read_spef -corner $corner $::env(FLOW_OUT)/$::env(FLOW_STAGE).spef
}

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
write_sdc $::env(FLOW_OUT)/$::env(FLOW_STAGE).sdc

set routes_kept 1
source [file dirname [info script]]/report.tcl
