# ============================================================================
# views.tcl : timing view of the routed block at one corner
# ============================================================================

# One corner a session, since with several loaded the view takes the slow
# corner's clock to output at the fast one too.
set corners [list $::env(FLOW_CORNER)]
source [file dirname [info script]]/load.tcl

read_spef $::env(FLOW_OUT)/final.spef

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

write_timing_model -library_name ${design}_$::env(FLOW_CORNER) -cell_name $design \
    $::env(FLOW_VIEWS)/${design}_$::env(FLOW_CORNER).lib
