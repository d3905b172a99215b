# ============================================================================
# abstract_view.tcl : raw LEF abstract of the routed block
# ============================================================================

read_db $::env(FLOW_INPUT)

# Every occupied layer is closed over the whole die here, and the pin
# cut-outs and free top layers are made from it afterwards.
write_abstract_lef -bloat_occupied_layers $::env(VIEW_RAW_LEF)
