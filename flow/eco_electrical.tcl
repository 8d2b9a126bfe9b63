# Slew and capacitance misses that repair_design leaves
# repair_design works on its own wire estimates (EST-0027), while the ECO reads timing on
# parasitics extracted from the routed wires. On the partition, one pin stayed over the
# slew limit through all three rounds of the clean rebuild's ECO (place7491/A, 0.4031 ns
# at the slow corner against 0.32 ns in sign-off), since repair_design did not see it.
# Each cell input still over its slew limit (less `margin`, a fraction of the limit) on
# the extracted parasitics gets a buffer halfway between its driver and itself, which
# takes the far half of the wire off the driver. Returns the number of buffers added.
# Pins over a limit, as {pin {kind limit}}, kind slew or capacitance, from the violator
# tables of report_check_types
proc electrical_violator_pins {} {
    set report ""
    tee -variable report -quiet {report_check_types -max_slew -max_capacitance -violators -digits 4}
    set pins {}
    set kind ""
    foreach line [split $report "\n"] {
        if {[regexp {^\s*max (slew|capacitance)\s*$} $line -> heading]} {
            set kind $heading
        }
        # Lines of the violator tables: pin, limit, value, slack, (VIOLATED)
        if {[regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)} $line -> name limit]} {
            if {$kind eq ""} {
                error "electrical leftovers: a violator line outside a max slew or max capacitance table: $line"
            }
            if {![dict exists $pins $name]} {
                dict set pins $name [list $kind $limit]
            }
        }
    }
    return $pins
}

proc pin_slew {pin} {
    return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# A cell output over its limit: the driver takes the next drive strength of its own
# function and flavour. At the top, three inverters driving the partitions' request
# address pins (part_req_addr, INVx3) read 0.325 to 0.329 ns at their outputs on the
# extracted parasitics through all three rounds of the clean make signoff's ECO, which
# repair_design, on its own estimates, did not see.
proc upsize_driver {pin name kind limit} {
    set cell [get_cells -of_objects $pin]
    set master [get_property [get_lib_cells -of_objects $cell] name]
    if {![regexp {^(.*x)([0-9]+)(p[0-9]+)?(_ASAP7_75t_\w+)$} $master -> base whole fraction suffix]} {
        puts "electrical leftover at $name ($kind): its cell $master has no drive strength in its name, not repaired here"
        return 0
    }
    set drive [expr {$whole + ($fraction eq "" ? 0.0 : "0.[string range $fraction 1 end]")}]
    set best ""
    set best_drive 0.0
    foreach lib_cell [get_lib_cells */${base}*${suffix}] {
        set other [get_property $lib_cell name]
        if {![regexp {^(.*x)([0-9]+)(p[0-9]+)?(_ASAP7_75t_\w+)$} $other -> other_base other_whole other_fraction other_suffix]
                || $other_base ne $base || $other_suffix ne $suffix} {
            continue
        }
        set other_drive [expr {$other_whole + ($other_fraction eq "" ? 0.0 : "0.[string range $other_fraction 1 end]")}]
        if {$other_drive > $drive && ($best eq "" || $other_drive < $best_drive)} {
            set best $lib_cell
            set best_drive $other_drive
        }
    }
    if {$best eq ""} {
        puts "electrical leftover at $name ($kind): $master is the strongest of its kind, not repaired here"
        return 0
    }
    replace_cell $cell $best
    puts [format "electrical leftover at %s (%s, limit %s): %s from %s to %s" $name $kind $limit \
              [get_full_name $cell] $master [get_property $best name]]
    return 1
}

proc repair_electrical_leftovers {round margin} {
    set changed 0
    set pins [electrical_violator_pins]
    puts "electrical leftovers: [dict size $pins] pins over a slew or capacitance limit on the extracted parasitics: $pins"
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    dict for {name check} $pins {
        lassign $check kind limit
        set pin [get_pins -quiet $name]
        if {$pin ne "" && [get_property $pin direction] eq "output" && [upsize_driver $pin $name $kind $limit]} {
            incr changed
            continue
        }
        if {$pin eq "" || $kind ne "slew" || [get_property $pin direction] ne "input"} {
            puts "electrical leftover at $name ($kind) is not a cell's input pin over its slew limit, and is not repaired here"
            continue
        }
        if {[pin_slew $pin] <= (1.0 - $margin) * $limit} {
            continue
        }
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] != 1} {
            puts "electrical leftover at $name: its net has no single driving cell pin, not repaired here"
            continue
        }
        lassign [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getLocation] driver_x driver_y
        lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] load_x load_y
        set buffer [lindex [get_lib_cells */BUFx4_ASAP7_75t_R] 0]
        set slew [pin_slew $pin]
        insert_buffer -buffer_cell $buffer -load_pins $pin \
            -location [list [expr {($driver_x + $load_x) / 2.0 / $dbu}] [expr {($driver_y + $load_y) / 2.0 / $dbu}]] \
            -buffer_name eco${round}_slew_$changed -net_name eco${round}_slew_net_$changed
        puts [format "electrical leftover at %s (%.1f ps, limit %s): buffer eco%d_slew_%d halfway from its driver %s, %.1f um away" \
                  $name $slew $limit $round $changed [get_full_name $driver] \
                  [expr {(abs($driver_x - $load_x) + abs($driver_y - $load_y)) / double($dbu)}]]
        incr changed
    }
    return $changed
}
