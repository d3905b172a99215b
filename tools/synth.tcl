# ============================================================================
# synth.tcl : gatesyn synthesis of lamphuna_maa at the slow corner
# ============================================================================

lassign $argv out_dir threads tech_file
set root [file normalize [file join [file dirname [info script]] ..]]
source $tech_file
set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Standard cells first, since the first library sets the time unit (ps)
read_liberty {*}$::tech(slow_libs)
read_liberty {*}$::tech(macro_libs)
read_lef -tech $::tech(tech_lef)
read_lef -library {*}$::tech(cell_lefs) {*}$::tech(macro_lefs)

set_dont_use $::tech(dont_use)
set_tie_cells -high $::tech(tie_high) -low $::tech(tie_low)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set sources {}
foreach line [split [string trim [read [set list [open [file join $root rtl files.f]]]]] \n] {
    set line [string trim [regsub {//.*$} $line {}]]
    if {$line ne ""} {
        lappend sources [file join $root $line]
    }
}
close $list
read_rtl -top lamphuna_maa {*}$sources

# Registers pair one to one with the RTL for the sign-off equivalence check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

link_design

# An always-enabled clock gate would otherwise be dropped
set clock_gates [get_cells -hierarchical -filter {ref_name =~ ICG*}]
set_dont_touch $clock_gates
puts "clock gates kept: [llength $clock_gates]"

read_sdc -read_dir /opt/signoff [file join $root constraints func.sdc]

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize -effort high -stages [file join $out_dir stages]

write_netlist [file join $out_dir lamphuna_maa.v]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_results                    > [file join $out_dir results.txt]
report_estimate -path_count 4     > [file join $out_dir estimate.txt]
report_checks -path_count 20      > [file join $out_dir paths.txt]
report_cell_usage                 > [file join $out_dir cell_usage.txt]
report_check_types -violators     > [file join $out_dir design_rules.txt]
report_self_check                 > [file join $out_dir self_check.txt]
