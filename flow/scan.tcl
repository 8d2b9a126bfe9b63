# Scan insertion by database edits
# OpenROAD's scan_replace fails on ASAP7, so flops are swapped and stitched here. Every
# DFFHQN becomes the SDFH of the same drive, whose QN output is its only output, so
# each chain inverts at every stage. Flops with an asynchronous reset (the TAP and the
# reset synchronizers) have no scan twin and stay off the chains, as do the first
# stages of the synchronizers, on which no chain may end.

set scan_excluded {*stage1_q*}

# Chains of each level: {clock port, chains, first scan_in index, edge of the ports}
set scan_chains {
    tag_partition {{clk 4 0 south}}
    hbm_tag_ctrl {{clk 2 16 west} {hclk 1 18 west} {tck 1 19 west}}
}

proc scan_master {name} {
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $name -> size vt]} {
        return SDFHx${size}_ASAP7_75t_$vt
    }
    return ""
}

proc scan_port_net {name} {
    set block [ord::get_db_block]
    set term [$block findBTerm $name]
    if {$term eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $term connect $net
    }
    return $net
}

# Swap after the floorplan
proc scan_swap {} {
    global scan_excluded
    set block [ord::get_db_block]
    set enable [scan_port_net scan_en]
    set swapped 0
    set kept 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master_name [scan_master [[$inst getMaster] getName]]
        if {$master_name eq ""} {
            continue
        }
        set excluded 0
        foreach pattern $scan_excluded {
            if {[string match $pattern $name]} {
                set excluded 1
            }
        }
        if {$excluded} {
            incr kept
            continue
        }
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$inst findITerm $pin] connect $net
            }
        }
        [$inst findITerm SE] connect $enable
        incr swapped
    }
    puts "scan: $swapped flops swapped to SDFH, $kept synchronizer first stages kept"
    return $swapped
}

# Clock port that a pin's clock comes from, through buffers, inverters and clock gates
proc scan_clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "INPUT"} {
                return [$term getName]
            }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set input ""
        foreach pin {CLK A} {
            set candidate [$inst findITerm $pin]
            if {$candidate ne "NULL"} {
                set input $candidate
                break
            }
        }
        if {$input eq ""} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Chain order
# Each chain takes a band of its domain's flops, runs away from the edge where its ports
# are in one half of the band and back in the other half, snaking through rows of 10 um,
# so that both ends lie near that edge. Partition chains end at the south edge and the
# top's own chains at the west edge.
proc scan_order {flops chains edge} {
    set row_um 10.0
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set points {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        if {$edge eq "west"} {
            lassign [list $y $x] x y
        }
        lappend points [list $inst $x [expr {int($y / ($row_um * $dbu))}]]
    }
    set points [lsort -integer -index 1 $points]
    set count [llength $points]
    set orders {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set band [lrange $points [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
        set half [expr {[llength $band] / 2}]
        set order {}
        foreach direction {out back} part [list [lrange $band 0 [expr {$half - 1}]] [lrange $band $half end]] {
            set rows {}
            foreach point $part {
                dict lappend rows [lindex $point 2] $point
            }
            set row_keys [lsort -integer [dict keys $rows]]
            if {$direction eq "back"} {
                set row_keys [lreverse $row_keys]
            }
            set forward 1
            foreach key $row_keys {
                set row [lsort -integer -index 1 [dict get $rows $key]]
                if {!$forward} {
                    set row [lreverse $row]
                }
                foreach point $row {
                    lappend order [lindex $point 0]
                }
                set forward [expr {!$forward}]
            }
        }
        lappend orders $order
    }
    return $orders
}

# Stitch after global placement
# chain_plan lists {clock_port chain_count first_index edge} for each clock domain.
proc scan_stitch {chain_plan} {
    set block [ord::get_db_block]
    set domains {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set root [scan_clock_root [$inst findITerm CLK]]
        dict lappend domains $root $inst
    }
    set planned {}
    foreach entry $chain_plan {
        lappend planned [lindex $entry 0]
    }
    foreach root [dict keys $domains] {
        if {$root ni $planned} {
            error "scan: [llength [dict get $domains $root]] scan flops on clock '$root', which has no chain"
        }
    }

    set report {}
    foreach entry $chain_plan {
        lassign $entry root chains first edge
        if {![dict exists $domains $root]} {
            error "scan: no scan flops on clock $root"
        }
        set index $first
        foreach order [scan_order [dict get $domains $root] $chains $edge] {
            set previous [scan_port_net "scan_in\[$index\]"]
            foreach inst $order {
                [$inst findITerm SI] connect $previous
                set previous [[$inst findITerm QN] getNet]
                if {$previous eq "NULL"} {
                    set previous [odb::dbNet_create $block "scan_chain_${index}_[llength $report]_[$inst getId]"]
                    [$inst findITerm QN] connect $previous
                }
            }
            set out [$block findBTerm "scan_out\[$index\]"]
            set old [$out getNet]
            $out disconnect
            $out connect $previous
            if {$old ne "NULL" && [llength [$old getITerms]] + [llength [$old getBTerms]] <= 1} {
                foreach iterm [$old getITerms] {
                    set tie [$iterm getInst]
                    if {[string match TIE* [[$tie getMaster] getName]]} {
                        odb::dbInst_destroy $tie
                    }
                }
                odb::dbNet_destroy $old
            }
            lappend report [list $index $root [llength $order]]
            incr index
        }
    }
    foreach line $report {
        puts [format "scan: chain %2d on %-5s %5d flops" {*}$line]
    }
    return $report
}

# Order again after the clock tree
# A shift link holds only where its capture clock is no later than its launch clock:
# clock-to-output at the fast corner is about 33 ps, and hold, uncertainty, margin and
# the derates on the clock paths that the two flops do not share take all of it. Each
# chain is therefore stitched again in the order of a walk down the built tree, which
# keeps the flops of a leaf together and the leaves of a branch together. At each
# branching the walk goes on to the latest branch left, or to the nearest of those
# within 5 ps of it, so that a link between branches runs from a late clock to an
# earlier one and stays short. The ports keep their places, so each chain's first and
# last links may be long.
set scan_walk_tolerance 5.0

# A clock net's branch as {mean_arrival count x y branches flops}
proc scan_tree_walk {net arrival} {
    set branches {}
    set flops {}
    set sum 0.0
    set x 0.0
    set y 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend flops $inst
                set sum [expr {$sum + [dict get $arrival $iterm]}]
                lassign [$inst getLocation] inst_x inst_y
                set x [expr {$x + $inst_x}]
                set y [expr {$y + $inst_y}]
            }
        } elseif {[string match clkleaf_* [$inst getName]]} {
            # A leaf's groups count as the leaf itself: walked as branches of their own,
            # their flops were ordered by arrival across the whole leaf, and the scan
            # links of the second pass's partition grew by a third.
            set group [scan_tree_walk [[$inst findITerm Y] getNet] $arrival]
            foreach flop [lindex $group 5] {
                lappend flops $flop
                set sum [expr {$sum + [dict get $arrival [$flop findITerm CLK]]}]
                lassign [$flop getLocation] flop_x flop_y
                set x [expr {$x + $flop_x}]
                set y [expr {$y + $flop_y}]
            }
            lappend branches {*}[lindex $group 4]
        } elseif {[regexp {^(BUF|INV|ICG|HB)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set branch [scan_tree_walk [$output getNet] $arrival]
                    if {[lindex $branch 1] > 0} {
                        lappend branches $branch
                    }
                }
            }
        }
    }
    set count [llength $flops]
    if {$count > 0 && [llength $branches] > 0} {
        lappend branches [list [expr {$sum / $count}] $count [expr {$x / $count}] [expr {$y / $count}] {} $flops]
        set flops {}
        set sum 0.0
        set x 0.0
        set y 0.0
        set count 0
    }
    foreach branch $branches {
        lassign $branch branch_mean branch_count branch_x branch_y
        set sum [expr {$sum + $branch_mean * $branch_count}]
        set x [expr {$x + $branch_x * $branch_count}]
        set y [expr {$y + $branch_y * $branch_count}]
        incr count $branch_count
    }
    if {$count == 0} {
        return {0.0 0 0 0 {} {}}
    }
    return [list [expr {$sum / $count}] $count [expr {$x / $count}] [expr {$y / $count}] $branches $flops]
}

# Flops below a branch in chain order from near x y, with the point where the order ends
proc scan_tree_order {branch x y} {
    global scan_walk_tolerance
    lassign $branch mean count branch_x branch_y branches flops
    set order [scan_leaf_path $flops $x $y]
    if {[llength $order] > 0} {
        lassign [[lindex $order end] getLocation] x y
    }
    while {[llength $branches] > 0} {
        set latest [tcl::mathfunc::max {*}[lmap entry $branches {lindex $entry 0}]]
        set best -1
        set best_distance 0
        set index 0
        foreach entry $branches {
            set distance [expr {abs([lindex $entry 2] - $x) + abs([lindex $entry 3] - $y)}]
            if {[lindex $entry 0] >= $latest - $scan_walk_tolerance && ($best < 0 || $distance < $best_distance)} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        lassign [scan_tree_order [lindex $branches $best] $x $y] part x y
        lappend order {*}$part
        set branches [lreplace $branches $best $best]
    }
    return [list $order $x $y]
}

# Flops of one leaf, from the one nearest x y, each to the nearest next
proc scan_leaf_path {flops x y} {
    set left {}
    foreach inst $flops {
        lappend left [list $inst {*}[$inst getLocation]]
    }
    set path {}
    while {[llength $left] > 0} {
        set best 0
        set best_distance -1
        set index 0
        foreach entry $left {
            set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        lassign [lindex $left $best] inst x y
        lappend path $inst
        set left [lreplace $left $best $best]
    }
    return $path
}

# Net that feeds a chain's first scan input, past the port buffer
proc scan_head_net {index} {
    set net [scan_port_net "scan_in\[$index\]"]
    for {set depth 0} {$depth < 16} {incr depth} {
        set next ""
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                return $net
            }
            if {[string match BUF* $master] && ![$iterm isOutputSignal]} {
                set next [[$inst findITerm Y] getNet]
            }
        }
        if {$next eq ""} {
            break
        }
        set net $next
    }
    error "scan: no scan input behind scan_in\[$index\]"
}

# Pin that takes a chain's last scan output: the port, or the input of its buffer
proc scan_tail_pin {index} {
    set pin [[ord::get_db_block] findBTerm "scan_out\[$index\]"]
    set net [$pin getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver ""
        set loads [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        # A buffer whose output also feeds the function is not the chain's own, and
        # moving its input would move those loads to the new tail flop.
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || $loads > 1} {
            return $pin
        }
        set pin [$driver findITerm A]
        set net [$pin getNet]
    }
    error "scan: no scan output in front of scan_out\[$index\]"
}

# With ends_mean given, the chain ends are chosen near the mean clock arrival by
# scan_ends_near_mean (flow/port_balance.tcl).
proc scan_restitch {chain_plan {ends_mean ""} {ends_bound 20.0}} {
    set block [ord::get_db_block]
    set arrival {}
    foreach pin [all_registers -clock_pins] {
        dict set arrival [sta::sta_to_db_pin $pin] [get_property $pin arrival_max_rise]
    }
    set domains {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            dict incr domains [scan_clock_root [$inst findITerm CLK]]
        }
    }

    set report {}
    foreach entry $chain_plan {
        lassign $entry root chains first edge
        set term [$block findBTerm $root]
        set box [$term getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set order [lindex [scan_tree_order [scan_tree_walk [$term getNet] $arrival] $x $y] 0]
        if {[llength $order] != [dict get $domains $root]} {
            error "scan: the $root tree reaches [llength $order] of its [dict get $domains $root] scan flops"
        }
        set ends {}
        for {set index $first} {$index < $first + $chains} {incr index} {
            lappend ends [scan_head_net $index] [scan_tail_pin $index]
        }
        foreach inst $order {
            [$inst findITerm SI] disconnect
        }
        set count [llength $order]
        if {$ends_mean ne ""} {
            set order [scan_ends_near_mean $order $chains $arrival $ends_mean $ends_bound]
        }
        for {set chain 0} {$chain < $chains} {incr chain} {
            set index [expr {$first + $chain}]
            lassign [lrange $ends [expr {2 * $chain}] [expr {2 * $chain + 1}]] previous tail
            set part [lrange $order [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
            foreach inst $part {
                [$inst findITerm SI] connect $previous
                set previous [[$inst findITerm QN] getNet]
            }
            $tail disconnect
            $tail connect $previous
            lappend report [list $index $root [llength $part]]
        }
    }

    # Buffers that fed only the old links
    set removed 0
    set found 1
    while {$found} {
        set found 0
        foreach inst [$block getInsts] {
            if {![string match BUF* [[$inst getMaster] getName]]} {
                continue
            }
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL" && [$output getSigType] ne "CLOCK"
                && [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $output
                incr removed
                set found 1
            }
        }
    }
    foreach line $report {
        puts [format "scan: chain %2d on %-5s %5d flops in clock tree order" {*}$line]
    }
    puts "scan: $removed buffers of the old links removed"
    return $report
}
