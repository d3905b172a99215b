# ============================================================================
# scan.tcl : swap plain flops for their scan twins
# ============================================================================

# A plain flop is swapped when the library has a cell of the same name with
# the SDF prefix, the same output pins and the pins SE and SI. The kit's
# SDFH and SDFL give QN like DFFHQN and DFFLQN, so the function is kept.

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
# Swap
# ----------------------------------------------------------------------------

set swapped 0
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

puts "scan: $swapped flops swapped, $kept synchronizer flops kept plain"
dict for {master count} $plain {
    puts "scan: $count $master without a scan twin"
}
