# ============================================================================
# pdn.tcl : power grid from M1 rails to M9 block pins
# ============================================================================

source [file dirname [info script]]/load.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 2.16  -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32  -offset 1.08
# Pitch and offset of the top straps by layer, which an outline may re-pitch
# to its core
set top_straps [expr {[info exists pdn_top_straps] ? $pdn_top_straps \
    : {M7 {21.6 5.40} M8 {10.8 2.70} M9 {10.8 2.70}}}]
lassign [dict get $top_straps M7] pitch offset
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.160 -pitch $pitch -offset $offset
lassign [dict get $top_straps M8] pitch offset
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.000 -pitch $pitch -offset $offset
lassign [dict get $top_straps M9] pitch offset
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.000 -pitch $pitch -offset $offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays above M6 break the cut spacing rules of the kit.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

# Macro supplies are M4 stripes, which the M5 straps cross.
set macro_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [lsearch -exact $macro_masters [$master getName]] < 0} {
        lappend macro_masters [$master getName]
    }
}

# The rows keep the macro halo, so the core straps may run up to the macro
# edge, where they feed the rails of the rows beside it.
define_pdn_grid -macro -name macros -cells $macro_masters -voltage_domains CORE \
    -halo {0 0 0 0} -grid_over_boundary
add_pdn_stripe  -grid macros -layer M5 -width 0.120 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS

save_stage
