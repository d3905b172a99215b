# ============================================================================
# scan.tcl : scan twins and scan muxes for the flops
# ============================================================================

# A plain flop is swapped when the library has a cell of the same name with
# the SDF prefix, the same output pins and the pins SE and SI. The kit's
# SDFH and SDFL give QN like DFFHQN and DFFLQN, so the function is kept.
# No scan flop of the kit has an asynchronous reset, so such a flop keeps
# its cell and gets a scan mux ahead of D instead.

set block       [ord::get_db_block]
set database    [ord::get_db]
set enable_net  [[$block findBTerm $scan_enable_port] getNet]

proc scan_twin {master} {
    set name [$master getName]
    if {![regexp {^DFF([HL])QN(x\d+_.*)$} $name -> edge rest]} {
        return ""
    }
    set twin [$::database findMaster SDF$edge$rest]
    if {$twin eq "NULL"} {
        return ""
    }
    foreach mterm [$master getMTerms] {
        if {[$twin findMTerm [$mterm getName]] eq "NULL"} {
            return ""
        }
    }
    if {[$twin findMTerm SE] eq "NULL" || [$twin findMTerm SI] eq "NULL"} {
        return ""
    }
    return $twin
}

# ----------------------------------------------------------------------------
# Scan mux for flops with an asynchronous reset
# ----------------------------------------------------------------------------

# The mux is an AO22, D and SI each gated by one phase of the enable. With
# scan_en at 0 it passes D unchanged, which the proof of the routed netlist
# relies on. One inverter gives the low phase to every mux, and placement
# repair buffers its net like that of scan_en.
proc asynchronous {master} {
    foreach pin {D CLK QN} {
        if {[$master findMTerm $pin] eq "NULL"} {
            return 0
        }
    }
    expr {[$master findMTerm RESETN] ne "NULL" || [$master findMTerm SETN] ne "NULL"}
}

set mux_master      [$database findMaster $scan_mux_cell]
set inverter_master [$database findMaster $scan_inverter_cell]
if {$mux_master eq "NULL" || $inverter_master eq "NULL"} {
    error "scan: no cell $scan_mux_cell or $scan_inverter_cell"
}
set enable_low_net  ""

proc add_scan_mux {flop} {
    if {$::enable_low_net eq ""} {
        set ::enable_low_net [odb::dbNet_create $::block scan_enable_low]
        set inverter [odb::dbInst_create $::block $::inverter_master scan_enable_inverter]
        [$inverter findITerm A] connect $::enable_net
        [$inverter findITerm Y] connect $::enable_low_net
    }
    set index  $::muxed
    set mux    [odb::dbInst_create $::block $::mux_master scan_mux_$index]
    set output [odb::dbNet_create $::block scan_mux_${index}_d]
    set data   [$flop findITerm D]
    set net    [$data getNet]
    if {$net eq "NULL"} {
        error "scan: [$flop getName] has no D net"
    }
    $data disconnect
    [$mux findITerm A1] connect $net
    [$mux findITerm A2] connect $::enable_low_net
    [$mux findITerm B2] connect $::enable_net
    [$mux findITerm Y] connect $output
    $data connect $output
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

set swapped 0
set muxed   0
set kept    0
set plain   [dict create]

set registers {}
foreach register [all_registers -edge_triggered -cells] {
    lappend registers [sta::sta_to_db_inst $register]
}

foreach inst $registers {
    set name   [$inst getName]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set keep 0
    foreach pattern $scan_keep {
        if {[string match $pattern $name]} {
            set keep 1
        }
    }
    if {$keep} {
        incr kept
        continue
    }
    set twin [scan_twin $master]
    if {$twin eq "" && [asynchronous $master]} {
        add_scan_mux $inst
        incr muxed
        continue
    }
    if {$twin eq ""} {
        dict incr plain [$master getName]
        continue
    }

    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set kind [[$iterm getMTerm] getSigType]
        if {$net ne "NULL" && $kind ne "POWER" && $kind ne "GROUND"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $enable_net
    incr swapped
}

puts "scan: $swapped flops swapped, $muxed with an asynchronous reset muxed, $kept synchronizer flops kept plain"
dict for {master count} $plain {
    puts "scan: $count $master without a scan twin"
}
