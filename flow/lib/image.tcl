# ============================================================================
# image.tcl : picture of the block from its DEF
# ============================================================================

source $::env(FLOW_TECH)

read_lef $::tech(tech_lef)
foreach lef [concat $::tech(cell_lefs) $::tech(macro_lefs)] {
    read_lef $lef
}
read_def $::env(FLOW_DEF)

# The supply straps would cover the cells, so the supply nets are not drawn.
save_image -width 1800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(FLOW_IMAGE)
