# Scan chain ends near the mean clock arrival, kept there at the ECO
# Sourced by flow/eco.tcl, after flow/port_balance.tcl.
#
# A chain's first and last flops are port registers (scan_in, scan_out), which sign-off
# holds within 50 ps of the mean clock arrival. The tree stage picks the ends near the
# mean (scan_ends_near_mean), on placement estimates. In the second run after the
# fault-fix run, chain 0's head u_core.u_lookup.rd_op_q[34] read -3.0 ps there, +66 ps at
# global route and +74 ps on the routed wires. Every leaf of its clock gate within 15 um
# read +58 to +128 ps, and those near the mean lay 75 um away or more, so no clock move
# could bring it back. An end that reads beyond the bound on the extracted parasitics
# therefore trades places in the chains with a nearby flop that reads within half the
# bound: the two flops' scan inputs swap nets, and so do the first pins of the links out
# of them. The function is untouched; the links that changed are routed again with the
# round's other changes, and hold repair follows.

# Cells that a link passes through
proc scan_link_cell {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# The link out of a scan flop: {pin successor}, where pin is the first pin of the link on
# the flop's QN net and successor the flop whose SI ends it, or "port" for a chain's last
# link. Only buffers that feed nothing else are the link's own.
proc scan_link_out {flop} {
    set qn [[$flop findITerm QN] getNet]
    set found {}
    foreach term [$qn getBTerms] {
        lappend found [list $term port]
    }
    foreach iterm [$qn getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set first $iterm
        set pin $iterm
        for {set depth 0} {$depth < 16} {incr depth} {
            set inst [$pin getInst]
            if {[string match SDFH* [[$inst getMaster] getName]] && [[$pin getMTerm] getName] eq "SI"} {
                lappend found [list $first $inst]
                break
            }
            if {![scan_link_cell $inst] || [[$pin getMTerm] getName] ne "A"} {
                break
            }
            set net [[$inst findITerm Y] getNet]
            set loads {}
            foreach other [$net getITerms] {
                if {![$other isOutputSignal]} {
                    lappend loads $other
                }
            }
            if {[llength [$net getBTerms]] == 1 && [llength $loads] == 0} {
                lappend found [list $first port]
                break
            }
            if {[llength [$net getBTerms]] > 0 || [llength $loads] != 1} {
                break
            }
            set pin [lindex $loads 0]
        }
    }
    if {[llength $found] != 1} {
        error "scan: [$flop getName] has [llength $found] links out, and one is expected"
    }
    return [lindex $found 0]
}

# The flop before a scan flop in its chain, or "port" for a chain's first flop
proc scan_predecessor {flop} {
    set net [[$flop findITerm SI] getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            return port
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "scan: the scan input of [$flop getName] has no driver"
        }
        if {[string match SDFH* [[$driver getMaster] getName]]} {
            return $driver
        }
        if {![scan_link_cell $driver]} {
            error "scan: the scan input of [$flop getName] comes from [$driver getName], no buffer or scan flop"
        }
        set net [[$driver findITerm A] getNet]
    }
    error "scan: no flop or port before [$flop getName]"
}

# Two scan flops trade places in the chains
proc scan_trade_places {one other} {
    set one_si [$one findITerm SI]
    set other_si [$other findITerm SI]
    set one_in [$one_si getNet]
    set other_in [$other_si getNet]
    set one_out [lindex [scan_link_out $one] 0]
    set other_out [lindex [scan_link_out $other] 0]
    foreach pin [list $one_out $other_out] {
        if {![string match *dbITerm $pin]} {
            error "scan: a link out starts at port [$pin getName]; only links that start at a cell are moved"
        }
    }
    set one_qn [[$one findITerm QN] getNet]
    set other_qn [[$other findITerm QN] getNet]
    $one_si disconnect
    $other_si disconnect
    $one_si connect $other_in
    $other_si connect $one_in
    $one_out disconnect
    $other_out disconnect
    $one_out connect $other_qn
    $other_out connect $one_qn
}

# Chain ends beyond bound from the mean, each traded with the nearest scan flop within
# reach that reads within half the bound, lies next to neither in a chain and is no port
# register. Returns the number of trades.
proc eco_scan_ends {bound reach} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set mean [mean_clock_arrival clk slow]
    set registers [port_registers]
    set ends {}
    dict for {inst ports} $registers {
        if {[lsearch -regexp $ports {^scan_(in|out)\[}] >= 0 && [string match SDFH* [[$inst getMaster] getName]]} {
            set offset [expr {[slow_arrival [sta::find_pin "[$inst getName]/CLK"]] - $mean}]
            if {abs($offset) > $bound} {
                lappend ends [list $inst $offset]
            }
        }
    }
    if {[llength $ends] == 0} {
        puts [format "scan ends: every chain end within %.0f ps of the mean" $bound]
        return 0
    }
    set trades 0
    set taken {}
    foreach end $ends {
        lassign $end inst offset
        lassign [$inst getLocation] end_x end_y
        set neighbours [list [scan_predecessor $inst] [lindex [scan_link_out $inst] 1]]
        set best ""
        set best_distance 0
        foreach flop [$block getInsts] {
            if {![string match SDFH* [[$flop getMaster] getName]] || $flop eq $inst
                    || [dict exists $registers $flop] || [dict exists $taken $flop] || $flop in $neighbours} {
                continue
            }
            lassign [$flop getLocation] x y
            set distance [expr {(abs($x - $end_x) + abs($y - $end_y)) / double($dbu)}]
            if {$distance > $reach || ($best ne "" && $distance >= $best_distance)} {
                continue
            }
            set flop_offset [expr {[slow_arrival [sta::find_pin "[$flop getName]/CLK"]] - $mean}]
            if {abs($flop_offset) > $bound / 2.0} {
                continue
            }
            # A flop whose own links touch the end's would make the trade a rotation
            if {$inst in [list [scan_predecessor $flop] [lindex [scan_link_out $flop] 1]]} {
                continue
            }
            set best $flop
            set best_distance $distance
            set best_offset $flop_offset
        }
        if {$best eq ""} {
            puts [format "scan ends: %s at %+.1f ps from the mean stays: no scan flop within %.1f ps and %.0f um" \
                      [$inst getName] $offset [expr {$bound / 2.0}] $reach]
            continue
        }
        scan_trade_places $inst $best
        dict set taken $best 1
        dict set taken $inst 1
        incr trades
        puts [format "scan ends: %s at %+.1f ps from the mean trades places with %s at %+.1f ps, %.1f um from it" \
                  [$inst getName] $offset [$best getName] $best_offset $best_distance]
    }
    return $trades
}
