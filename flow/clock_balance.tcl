# Clock balance between the register tree and the other sinks
# Sourced by the tree stage of both levels and by global routing at the top.
#
# The tree builder hangs the register tree behind a chain of delay buffers, to meet the
# clock gates (partition) or the partitions' own trees (top), and overshoots by one to
# three hundred picoseconds at the slow corner. trim_register_chain cuts the chain back
# to the measured difference between the mean arrival at the registers behind it and at
# the other sinks, a partition counting with the mean of its view's insertion. The
# caller reads the constraints again afterwards, so that the port budgets follow the
# trimmed tree.

proc register_pins_below {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master] || [string match ICG* $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } elseif {[[$iterm getMTerm] getName] eq "CLK" || $master eq "tag_partition"} {
                lappend found $iterm
            }
        }
    }
    return $found
}

proc partition_insertion {} {
    set file [open $::env(PARTITION_DIR)/tag_partition_slow.lib]
    set text [read $file]
    close $file
    set values {}
    foreach type {min max} {
        set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"} $type]
        if {![regexp $pattern $text -> value]} {
            error "no ${type}_clock_tree_path in the partition's slow view"
        }
        lappend values $value
    }
    return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Each register tree root (clkbuf_regs_0_*) with the delay chain in front of it, as
# {root chain step excess}: step is the chain's mean delay per buffer, excess how much
# later the registers behind the root are clocked, on the mean of the slow corner's late
# arrivals, than the other sinks of the net in front of the chain. shifts gives, for each
# partition instance, the delay that padding will add in front of its clock pin.
proc register_chains {{shifts {}}} {
    set block [ord::get_db_block]
    set register_arrival {}
    foreach pin [all_registers -clock_pins] {
        dict set register_arrival [sta::sta_to_db_pin $pin] [get_property $pin arrival_max_rise]
    }
    set chains {}
    foreach root [$block getInsts] {
        if {![string match clkbuf_regs_0_* [$root getName]]} {
            continue
        }
        set chain {}
        set inst $root
        while 1 {
            set net [[$inst findITerm A] getNet]
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "" || ![string match delaybuf_* [$driver getName]]} {
                break
            }
            set chain [linsert $chain 0 $driver]
            set inst $driver
        }
        set front [expr {[llength $chain] > 0 ? [lindex $chain 0] : $root}]
        set clock_net [[$front findITerm A] getNet]
        set behind [register_pins_below [[$root findITerm Y] getNet]]
        set later {}
        set behind_set {}
        foreach iterm $behind {
            dict set behind_set $iterm 1
            if {[dict exists $register_arrival $iterm]} {
                lappend later [dict get $register_arrival $iterm]
            }
        }
        set others {}
        foreach iterm [register_pins_below $clock_net] {
            if {[dict exists $behind_set $iterm]} {
                continue
            }
            if {[[[$iterm getInst] getMaster] getName] eq "tag_partition"} {
                set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
                set shift [expr {[dict exists $shifts [[$iterm getInst] getName]] ? [dict get $shifts [[$iterm getInst] getName]] : 0}]
                lappend others [expr {[get_property $pin arrival_max_rise] + $shift + [partition_insertion]}]
            } elseif {[dict exists $register_arrival $iterm]} {
                lappend others [dict get $register_arrival $iterm]
            }
        }
        if {[llength $later] == 0 || [llength $others] == 0} {
            error "balance of [$clock_net getName]: [llength $later] registers behind the chain, [llength $others] other sinks"
        }
        if {[llength $chain] > 0} {
            set chain_in [get_property [get_pins "[[lindex $chain 0] getName]/A"] arrival_max_rise]
            set chain_out [get_property [get_pins "[[lindex $chain end] getName]/Y"] arrival_max_rise]
            set step [expr {($chain_out - $chain_in) / [llength $chain]}]
        } else {
            set step [buffer_step]
        }
        set excess [expr {[mean $later] - [mean $others]}]
        puts [format "balance of %s: %d delay buffers of %.1f ps, registers behind them %.1f ps later than the other %d sinks" \
            [$clock_net getName] [llength $chain] $step $excess [llength $others]]
        lappend chains [list $root $chain $step $excess]
    }
    return $chains
}

# With plan set, nothing is removed: the names of the buffers to cut are returned, so
# that the caller can measure on global-route parasitics and edit under placement
# estimates (removed while global-route parasitics were current, buffers left the
# estimator inconsistent, EST-0104 and GRT-0703).
proc trim_register_chain {{plan 0} {shifts {}}} {
    set planned {}
    foreach entry [register_chains $shifts] {
        lassign $entry root chain step excess
        set cut [expr {min([llength $chain], max(0, round($excess / $step)))}]
        puts "[$root getName]: $cut delay buffers removed"
        if {$plan} {
            foreach inst [lrange $chain end-[expr {$cut - 1}] end] {
                if {$cut > 0} {
                    lappend planned [$inst getName]
                }
            }
            continue
        }
        for {set n 0} {$n < $cut} {incr n} {
            set last [lindex $chain end]
            set chain [lrange $chain 0 end-1]
            set input [[$last findITerm A] getNet]
            set output [[$last findITerm Y] getNet]
            foreach iterm [$output getITerms] {
                if {[$iterm getInst] ne $last} {
                    $iterm disconnect
                    $iterm connect $input
                }
            }
            odb::dbInst_destroy $last
            odb::dbNet_destroy $output
        }
    }
    return $planned
}

# The other way: delay buffers to add in front of a register tree root whose registers
# come out earlier than the other sinks by more than half a buffer. The partition's tree
# stage balances its register tree on placement estimates, where the gated trees' long
# branch nets read short: a rebuild's tree stage had the register tree 2 ps ahead of the
# 9,126 registers behind clock gates, its global route 27 ps ahead and its extraction
# 35 ps. plan_register_chain_additions measures and returns {root count master}
# entries; add_register_chain_buffers puts them in, beside the chain's last buffer, under
# the estimates of the caller's choice.
proc plan_register_chain_additions {} {
    set plan {}
    foreach entry [register_chains] {
        lassign $entry root chain step excess
        set count [expr {max(0, round(-$excess / $step))}]
        set master [expr {[llength $chain] > 0 ? [[[lindex $chain end] getMaster] getName] : [[$root getMaster] getName]}]
        puts "[$root getName]: $count delay buffers of $master to add"
        if {$count > 0} {
            lappend plan [list [$root getName] $count $master]
        }
    }
    return $plan
}

proc add_register_chain_buffers {plan} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set added 0
    foreach entry $plan {
        lassign $entry name count master
        set root [$block findInst $name]
        lassign [$root getLocation] x y
        for {set n 0} {$n < $count} {incr n} {
            set buffer delaybuf_added_$added
            insert_buffer -buffer_cell $master -load_pins [get_pins $name/A] \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name $buffer -net_name ${buffer}_net
            # insert_buffer makes the names unique with a number of its own
            [[$root findITerm A] getNet] setSigType CLOCK
            incr added
        }
    }
    return $added
}

# Partition clock pins at the top
# The tree builder reaches the two middle partitions about 100 ps before the two outer
# ones, whose trunk is longer. plan_partition_pads measures each partition's clock pin
# at the slow corner and returns, for each, the number of delay buffers that bring it
# within half a buffer of the latest one, and the delay they add.
# apply_partition_pads puts them in front of the clock pins, just south of them; the
# caller has legalized the placement in the session, which insert_buffer needs.
proc plan_partition_pads {} {
    set block [ord::get_db_block]
    set arrival {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "tag_partition"} {
            dict set arrival [$inst getName] [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
        }
    }
    if {[dict size $arrival] == 0} {
        error "plan_partition_pads: no partition clock pins"
    }
    set latest [tcl::mathfunc::max {*}[dict values $arrival]]
    set step [buffer_step]
    set plan {}
    dict for {name value} $arrival {
        set count [expr {round(($latest - $value) / $step)}]
        dict set plan $name [list $count [expr {$count * $step}]]
        puts [format "partition clock %s: %.1f ps, %.1f ps before the latest; %d delay buffers of %.1f ps" \
            $name $value [expr {$latest - $value}] $count $step]
    }
    return $plan
}

proc apply_partition_pads {plan buffer_cell} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    dict for {name entry} $plan {
        set inst [$block findInst $name]
        set box [[$inst findITerm clk] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {[[$inst getBBox] yMin] / double($dbu) - 2.0}]
        for {set n 0} {$n < [lindex $entry 0]} {incr n} {
            set pad "clkpad_${name}_$n"
            insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $name/clk] \
                -location [list $x [expr {$y - 1.0 * $n}]] -buffer_name $pad -net_name ${pad}_net
        }
    }
}

proc pad_shifts {plan} {
    set shifts {}
    dict for {name entry} $plan {
        dict set shifts $name [lindex $entry 1]
    }
    return $shifts
}

# Mean delay of a buffer in the chain in front of the register tree
# Where the tree stage cut the whole chain, the tree's own BUFx12 buffers stand in.
proc buffer_step {} {
    set steps {}
    foreach pattern {delaybuf_* clkbuf_*} {
        foreach inst [[ord::get_db_block] getInsts] {
            set name [$inst getName]
            if {[string match $pattern $name] && [string match BUFx12_* [[$inst getMaster] getName]]} {
                lappend steps [expr {[get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
            }
        }
        if {[llength $steps] > 0} {
            return [mean $steps]
        }
    }
    error "buffer_step: no BUFx12 in the clock tree to measure"
}
