# ============================================================================
# scan_links.tcl : scan inputs and outputs of flops
# ============================================================================

# A flop's scan input is its own SI pin, or B1 of the scan mux that drives
# its D pin. Timing-driven placement may have put buffers or inverter pairs
# between the mux and the flop, which are walked back through.
proc scan_input {flop} {
    set pin [$flop findITerm SI]
    if {$pin ne "NULL"} {
        return $pin
    }
    set data [$flop findITerm D]
    if {$data eq "NULL"} {
        return ""
    }
    set net [$data getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[string match scan_mux_* [$driver getName]]} {
            return [$driver findITerm B1]
        }
        set master [[$driver getMaster] getName]
        if {![string match BUF* $master] && ![string match INV* $master]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

proc output_net {flop} {
    set iterm [$flop findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$flop getName]_scan"]
        $iterm connect $net
    }
    return $net
}
