# Port registers near the mean clock arrival
# Sourced by the partition's tree stage.
#
# Sign-off holds every register on a port path within 50 ps of the mean clock arrival at
# each corner (the specification's 5% of the period on this kit), since the port budgets
# count from that mean. In the clean rebuild's sign-off, 41 of the partition's 449 port
# registers were over at the slow corner, the worst u_tracker.entry[1297] at 0.5444 ns
# against a mean of 0.4176 ns. Read on the tree stage's database at the slow corner (late
# arrivals), the late ones sat behind the leaf split's buffers (clkleaf_*, one stage more
# than the rest of their leaf, about 45 ps later) or on a leaf at the end of a long branch,
# and the worst was the head of scan chain 0, which the chains' clock tree order makes the
# latest scan flop of the partition.
#
# Each port register more than `bound` from the mean is hung on another leaf net of the
# same clock source (the clock port, or the same clock gate, through buffers only) whose
# driver's arrival lies within `window` of the mean, the nearest such leaf within `reach`,
# so that gating is kept. The chain ends are handled in scan_restitch. Arrivals are read
# as sign-off reads them, midway between the early and the late latency.

# Ports whose paths sign-off does not time in the functional modes: the clock, and the
# scan enable and test mode, which every mode holds by case analysis
set port_balance_skip {clk scan_en test_mode}

# Instances with a timing path from an input port or to an output port, found through
# the netlist, as {instance {port ...}}
proc port_registers {} {
    global port_balance_skip
    set block [ord::get_db_block]
    set found {}
    foreach term [$block getBTerms] {
        set port [$term getName]
        set net [$term getNet]
        if {$net eq "NULL" || [regsub {\[.*$} $port {}] in $port_balance_skip} {
            continue
        }
        set input [expr {[$term getIoType] eq "INPUT"}]
        set todo [list $net]
        set seen {}
        while {[llength $todo] > 0} {
            set todo [lassign $todo net]
            if {[dict exists $seen $net]} {
                continue
            }
            dict set seen $net 1
            foreach iterm [$net getITerms] {
                if {$input == [$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]} {
                    dict lappend found $inst $port
                    continue
                }
                foreach other [$inst getITerms] {
                    if {$other ne $iterm && [$other getNet] ne "NULL"
                            && ($input ? [$other isOutputSignal] : [$other isInputSignal])} {
                        lappend todo [$other getNet]
                    }
                }
            }
        }
    }
    return $found
}

# The clock source of a net: the clock port or the clock gate that it reaches through
# buffers alone, or "" for anything else
proc clock_source_of {net} {
    global clock_source_memo
    if {[info exists clock_source_memo($net)]} {
        return $clock_source_memo($net)
    }
    set source ""
    foreach term [$net getBTerms] {
        if {[$term getIoType] eq "INPUT"} {
            set source port:[$term getName]
        }
    }
    if {$source eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                set source gate:[$inst getName]
            } elseif {[string match BUF* $master]} {
                set source [clock_source_of [[$inst findITerm A] getNet]]
            }
        }
    }
    set clock_source_memo($net) $source
    return $source
}

# A pin's clock arrival at the slow corner as sign-off counts it: midway between its early
# and late latency (the late one alone reads about 20 ps later at the mean, from the
# derates)
proc slow_arrival {pin} {
    set times {}
    foreach side {min max} {
        dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side] {
            if {[lindex $key 1] eq "slow"} {
                lappend times $time
            }
        }
    }
    if {[llength $times] == 0} {
        error "port_balance: no clock arrival at [get_full_name $pin] at the slow corner"
    }
    return [sta::time_sta_ui [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]]
}

proc clock_pin_of {inst} {
    foreach name {CLK clk wclk} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    return "NULL"
}

# The plan is made before any edit, so that every arrival is read on the same
# parasitics: global routing reads them on its routes and edits under placement
# estimates (see flow/grt.tcl). A plan is {moves unplaced}: moves a list of {iterm net},
# unplaced a dict from a leaf net to its late port registers that found no leaf. Leaf
# drivers whose names match skip are left out.
proc plan_port_registers {bound window reach {max_loads 20} {skip ""}} {
    global clock_source_memo
    array unset clock_source_memo
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set mean [mean_clock_arrival clk slow]

    # Leaf nets: clock nets driven by a buffer, with their source and the driver's arrival
    set leaves {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        # A net that clocks an SRAM is left out: hung beside the SRAM's clock pin, a
        # register 24 um away read 114 ps of clock slew at global route.
        set driver ""
        set loads 0
        set macro 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
                if {[[[$iterm getInst] getMaster] isBlock]} {
                    set macro 1
                }
            }
        }
        if {$driver eq "" || $macro || ![string match BUF* [[$driver getMaster] getName]]
                || ($skip ne "" && [string match $skip [$driver getName]])} {
            continue
        }
        set source [clock_source_of $net]
        if {$source eq ""} {
            continue
        }
        # A leaf's arrival is the mean of its registers' own, where it has any: read at
        # its driver, the leaves that a partition rebuild's global routing chose read
        # within 10 ps of the mean, and the registers moved there up to +40 ps, the
        # wire of a loaded leaf net at the slow corner.
        set arrivals {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend arrivals [slow_arrival [sta::find_pin "[[$iterm getInst] getName]/CLK"]]
            }
        }
        if {[llength $arrivals] == 0} {
            lappend arrivals [slow_arrival [sta::find_pin "[$driver getName]/Y"]]
        }
        lassign [$driver getLocation] x y
        lappend leaves [list $net $source [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}] $x $y $loads]
    }

    set registers {}
    dict for {inst ports} [port_registers] {
        set iterm [clock_pin_of $inst]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        lappend registers [list $iterm $name $ports [expr {[slow_arrival [sta::find_pin $name]] - $mean}]]
    }

    set moves {}
    set unplaced {}
    set late 0
    set early 0
    foreach register $registers {
        lassign $register iterm name ports offset
        if {abs($offset) <= $bound} {
            continue
        }
        if {$offset > 0} { incr late } else { incr early }
        set inst [$iterm getInst]
        set source [clock_source_of [$iterm getNet]]
        lassign [$inst getLocation] inst_x inst_y
        set best ""
        set best_distance 0
        foreach leaf $leaves {
            lassign $leaf net leaf_source arrival x y loads
            set distance [expr {(abs($x - $inst_x) + abs($y - $inst_y)) / double($dbu)}]
            if {$leaf_source ne $source || $net eq [$iterm getNet] || $loads >= $max_loads
                    || abs($arrival - $mean) > $window || $distance > $reach} {
                continue
            }
            if {$best eq "" || $distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            puts [format "port register %s at %+.1f ps from the mean (%s): no leaf of %s within %.0f ps of the mean and %.0f um" \
                      $name $offset [lsort -unique $ports] $source $window $reach]
            if {$offset > 0} {
                dict lappend unplaced [$iterm getNet] $iterm
            }
            continue
        }
        lset leaves [lsearch -exact -index 0 $leaves [lindex $best 0]] 5 [expr {[lindex $best 5] + 1}]
        puts [format "port register %s at %+.1f ps from the mean to move from %s to %s (leaf at %+.1f ps, %.1f um away)" \
                  $name $offset [[$iterm getNet] getName] [[lindex $best 0] getName] [expr {[lindex $best 2] - $mean}] $best_distance]
        lappend moves [list $iterm [lindex $best 0]]
    }
    puts [format "port registers: %d late and %d early by more than %.0f ps from the mean of %.1f ps at the slow corner; %d to move to other leaves" \
              $late $early $bound $mean [llength $moves]]
    return [list $moves $unplaced]
}

# Applies a plan. With a tap prefix, the late registers with no leaf in reach get a buffer
# of their own (below); without one they stay.
proc apply_port_plan {plan {tap_prefix ""}} {
    lassign $plan moves unplaced
    foreach move $moves {
        lassign $move iterm net
        $iterm disconnect
        $iterm connect $net
    }
    if {$tap_prefix eq ""} {
        puts "port registers: [llength $moves] moved, [dict size $unplaced] leaves' late port registers stay"
        return [llength $moves]
    }

    # Late registers with no such leaf in reach, read on the tree stage: the response
    # registers, on loaded leaves at the end of their branch. Those of one leaf get a
    # buffer of their own at their centre, fed from the leaf buffer's input, so that they
    # skip the loaded leaf net.
    set block [ord::get_db_block]
    set tapped 0
    dict for {net iterms} $unplaced {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            puts "port registers on [$net getName]: its driver is no buffer, they stay"
            continue
        }
        # A net that holds these registers alone is a tap already (the tree stage's, read
        # again at global routing): a second one would stand at the same depth and leave
        # the first driving nothing.
        set others 0
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal] && $iterm ni $iterms} {
                incr others
            }
        }
        if {$others == 0} {
            puts "port registers on [$net getName]: they are its only loads, they stay"
            continue
        }
        set parent [[$driver findITerm A] getNet]
        set x 0.0
        set y 0.0
        foreach iterm $iterms {
            lassign [[$iterm getInst] getLocation] inst_x inst_y
            set x [expr {$x + $inst_x}]
            set y [expr {$y + $inst_y}]
        }
        set count [llength $iterms]
        set buffer [odb::dbInst_create $block [$driver getMaster] ${tap_prefix}_$tapped]
        set tap [odb::dbNet_create $block ${tap_prefix}_net_$tapped]
        $tap setSigType CLOCK
        [$buffer findITerm A] connect $parent
        [$buffer findITerm Y] connect $tap
        $buffer setLocation [expr {int($x / $count)}] [expr {int($y / $count)}]
        $buffer setPlacementStatus PLACED
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $tap
        }
        puts [format "port registers: %d of %s on %s_%d (%s) fed from %s" $count [$net getName] $tap_prefix $tapped \
                  [[$driver getMaster] getName] [$parent getName]]
        incr tapped
    }
    puts "port registers: [llength $moves] moved, $tapped taps"
    return [expr {[llength $moves] + $tapped}]
}

# The moves are read again once made, on parasitics estimated anew. The plan reads a
# leaf's arrival before it hangs anything there, and the registers it hangs there add
# their pins and their wire: in the fault-fix run's tree stage, 13 port registers read
# at -22 ps were hung on one split leaf of 5 loads read at +7.4 ps, from 7 to 19 um away,
# and read +20 to +24 ps at the end of the stage; global routing put them at +46 to +64 ps, no leaf
# near the mean lay in reach at global route or in the ECO, and sign-off's port register
# skew failed at 61.5 ps. A moved register that reads beyond the bound and further from
# the mean than before its move goes back to the net it came from.
proc balance_port_registers {bound window reach {max_loads 20} {tap_prefix port_clkbuf}} {
    set plan [plan_port_registers $bound $window $reach $max_loads]
    set mean [mean_clock_arrival clk slow]
    set before {}
    foreach move [lindex $plan 0] {
        set iterm [lindex $move 0]
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        lappend before [list $iterm [$iterm getNet] $name [expr {[slow_arrival [sta::find_pin $name]] - $mean}]]
    }
    set count [apply_port_plan $plan $tap_prefix]
    estimate_parasitics -placement
    set mean [mean_clock_arrival clk slow]
    set undo {}
    foreach entry $before {
        lassign $entry iterm net name offset
        set after [expr {[slow_arrival [sta::find_pin $name]] - $mean}]
        if {abs($after) > $bound && abs($after) > abs($offset)} {
            puts [format "port register %s read %+.1f ps once moved (%+.1f ps before), back to %s" \
                      $name $after $offset [$net getName]]
            lappend undo [list $iterm $net]
        }
    }
    foreach entry $undo {
        lassign $entry iterm net
        $iterm disconnect
        $iterm connect $net
    }
    puts "port registers: [llength $undo] of the moves read further from the mean once made and went back"
    return [expr {$count - [llength $undo]}]
}

# Each port register's offset from the mean clock arrival at the slow corner, for the
# stage's report
proc report_port_registers {file} {
    set mean [mean_clock_arrival clk slow]
    set out [open $file w]
    puts $out [format "# port registers: clock arrival at the slow corner against the mean of %.1f ps" $mean]
    set worst 0.0
    set count 0
    dict for {inst ports} [port_registers] {
        set iterm [clock_pin_of $inst]
        if {$iterm eq "NULL"} {
            continue
        }
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        set offset [expr {[slow_arrival [sta::find_pin $name]] - $mean}]
        puts $out [format "%+8.1f %s %s" $offset $name [lsort -unique $ports]]
        if {abs($offset) > abs($worst)} {
            set worst $offset
        }
        incr count
    }
    close $out
    puts [format "port registers: %d, the worst %+.1f ps from the mean at the slow corner (%s)" $count $worst $file]
}

# A chain's ends are port registers, which sign-off holds within 50 ps of the mean clock
# arrival, and the clock tree order starts each chain on its latest flops: chain 0's head
# was the partition's latest scan flop, 127 ps after the mean in the clean rebuild's
# sign-off, and every flop of that chain lay over 40 ps after it on the tree stage. An end
# further than bound from the mean trades places in the order with the flop nearest to
# it, of any chain, whose arrival lies within half the bound. The links into a flop that
# moved run from an earlier clock to a later one, and get hold repair with the rest.
proc scan_ends_near_mean {order chains arrival mean bound} {
    set count [llength $order]
    set ends {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        lappend ends [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    # Offsets as sign-off reads them (slow_arrival), not the late arrivals of the order
    set offsets {}
    foreach inst $order {
        dict set offsets $inst [expr {[slow_arrival [sta::find_pin "[$inst getName]/CLK"]] - $mean}]
    }
    foreach end $ends {
        set flop [lindex $order $end]
        set offset [dict get $offsets $flop]
        if {abs($offset) <= $bound} {
            continue
        }
        lassign [$flop getLocation] end_x end_y
        set best -1
        set best_distance 0
        set index 0
        foreach inst $order {
            if {$index ni $ends && abs([dict get $offsets $inst]) <= $bound / 2.0} {
                lassign [$inst getLocation] x y
                set distance [expr {abs($x - $end_x) + abs($y - $end_y)}]
                if {$best < 0 || $distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
            }
            incr index
        }
        if {$best < 0} {
            puts [format "scan: chain end %s at %+.1f ps from the mean stays: no flop within %.1f ps" \
                      [$flop getName] $offset [expr {$bound / 2.0}]]
            continue
        }
        set chosen [lindex $order $best]
        lset order $end $chosen
        lset order $best $flop
        puts [format "scan: chain end %s at %+.1f ps from the mean trades places with %s at %+.1f ps, %.1f um from it" \
                  [$flop getName] $offset [$chosen getName] [dict get $offsets $chosen] \
                  [expr {$best_distance / double($dbu)}]]
    }
    return $order
}
