# Partition pin placement, by edge and port group
# Requests, responses and the top's own interfaces go on the south edge, with the
# clock and reset in its middle. Pseudo-channel and DDR5 ports go on the north edge.
set south_patterns {req_* rsp0_* rsp1_* cfg_* stat_* evt_* bist_* scan_* test_mode}
set north_patterns {pch0_* pch1_* ddr_*}
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports -quiet $pattern] {
            lappend names [get_full_name $port]
        }
    }
    return $names
}
set south_ports [port_names $south_patterns]
set north_ports [port_names $north_patterns]
set middle_ports [port_names {clk rst_n}]
set placed_ports [concat $south_ports $north_ports $middle_ports]
foreach port [get_ports *] {
    set term [[ord::get_db_block] findBTerm [get_full_name $port]]
    if {$term ne "NULL" && [$term getSigType] in {POWER GROUND}} {
        continue
    }
    if {[get_full_name $port] ni $placed_ports} {
        error "port [get_full_name $port] has no edge in the partition floorplan"
    }
}

set die_max [expr {[[[ord::get_db_block] getDieArea] xMax] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set center_x [expr {$die_max / 2}]
set third [expr {$die_max / 3}]
set_io_pin_constraint -pin_names [port_names pch0_*] -region top:0-[format %.2f $third]
set_io_pin_constraint -pin_names [port_names ddr_*] -region top:[format %.2f $third]-[format %.2f [expr {2 * $third}]]
set_io_pin_constraint -pin_names [port_names pch1_*] -region top:[format %.2f [expr {2 * $third}]]-[format %.2f $die_max]
set_io_pin_constraint -pin_names $south_ports -region bottom:*
set_io_pin_constraint -pin_names $middle_ports -region bottom:[format %.2f [expr {$center_x - 4}]]-[format %.2f [expr {$center_x + 4}]]
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.0 -min_distance 2 -min_distance_in_tracks

