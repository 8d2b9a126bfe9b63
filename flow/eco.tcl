# ECO on the routed database
# Timing is read on parasitics extracted from the routed wires. Where setup or hold is
# missed, or a slew or capacitance limit broken, the misses are repaired in place: the
# fillers come out, repair_timing and repair_design run on the extracted parasitics,
# the changed cells are legalized, and only the nets whose pins changed lose their
# wires and are routed again, globally and then in detail. A database that meets
# timing passes through unchanged.
source flow/common.tcl

# Routing again moves wires that the repair was sized on, so make runs the repair again
# on the newly extracted parasitics while anything is still missed, up to ECO_ROUNDS
# rounds. Each round is a session of its own: a second round in the same session
# crashed in global_route -end_incremental (signal 11) on the partition.
set eco_round $::env(ECO_ROUND)
set max_rounds $::env(ECO_ROUNDS)
set done_marker $stage_dir/7_eco.done
set work_db $stage_dir/7_eco_work.odb

set ::clock_tree_built 1
set source_db [expr {$eco_round == 1 ? "$stage_dir/7_route.odb" : $work_db}]
read_timing_views
read_db $source_db
set_dont_use $dont_use_placed_cells
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
set top_layer [top_routing_layer]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# Extraction drops the router's patches from the database it runs on, and an ECO routed
# on such a database left 3,701 nets broken (checkConnectivity) and crashed. Parasitics
# are therefore extracted in a session of their own, from the database file.
proc extract_to_file {odb spef} {
    global platform_dir stage_dir
    set script $stage_dir/7_eco_extract.tcl
    set file [open $script w]
    puts $file "set_thread_count $::env(THREADS)"
    puts $file "read_db $odb"
    puts $file "extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules"
    puts $file "write_spef $spef"
    close $file
    exec openroad -exit -no_init -log $stage_dir/logs/7_eco_extract.log $script
}

proc extract_routed {odb spef} {
    extract_to_file $odb $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

# Each cell's master and place, to report what the repair changed
proc cell_places {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

proc electrical_violations {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# Sign-off bounds clock slew at 60 ps at the typical corner, and the slow corner reads
# higher, so the bound here leaves a margin.
source flow/load_groups.tcl
source flow/eco_hold.tcl
source flow/eco_electrical.tcl
source flow/port_balance.tcl
source flow/eco_scan.tcl
set clock_slew_bound 55.0

# Port registers far from the mean clock arrival, hung on a nearby leaf near it: the move
# half of balance_port_registers (flow/port_balance.tcl), without its taps. A leaf that
# this round has just split (skip) has no extracted parasitics yet and reads too early:
# registers hung on such leaves in the partition's first two rounds of a rebuild read
# +36 to +68 ps once routed.
#
# A register that finds no leaf then may take one within twice the window with up to four
# loads more, read on the same parasitics before anything moves, if no move of the first
# plan goes there: on the routed partition of the second run after the fault-fix run,
# req_mask_q[0] read +51 ps with no leaf in reach within 10 ps of the mean, while leaves
# of 20 loads read -17 and +13 ps 7 and 11 um away.
proc eco_port_moves {bound window reach skip {max_loads 20}} {
    set plan [plan_port_registers $bound $window $reach $max_loads $skip]
    set moved {}
    set targets {}
    foreach move [lindex $plan 0] {
        dict set moved [lindex $move 0] 1
        dict set targets [lindex $move 1] 1
    }
    puts "ECO port registers: leaves within [expr {2 * $window}] ps of the mean with fewer than [expr {$max_loads + 4}] loads, for the registers that found none"
    set wide [plan_port_registers $bound [expr {2 * $window}] $reach [expr {$max_loads + 4}] $skip]
    set extra {}
    foreach move [lindex $wide 0] {
        lassign $move iterm net
        if {![dict exists $moved $iterm] && ![dict exists $targets $net]} {
            lappend extra $move
        }
    }
    puts "ECO port registers: [llength [lindex $plan 0]] moves within $window ps, [llength $extra] more within [expr {2 * $window}] ps"
    return [apply_port_plan [list [concat [lindex $plan 0] $extra] {}]]
}

# The top's own port registers on clk, for a script run with them alone
# Sign-off holds the top's own registers on clk within 50 ps of clk's mean arrival. The
# top's port registers also count the partitions' clock pins, whose insertion delay lies
# inside them (about 350 ps before the mean at the top), and the registers on tck and
# hclk, which have clocks of their own (about 570 ps before clk's mean): moved onto clk's
# leaves, each would be wrong. In the run of 87d48cf the top's ECO made no move, and
# sign-off read three request queue registers at +78.5 ps (fab1_req_addr[3], [4] and [7])
# and the scan chain end bank_wdata_q[45] at +56.7 ps; on that routed database the plan
# below finds leaves at +10.4 to +17.5 ps for all four, 4 to 7 um away, within the second
# plan's window.
proc own_clk_port_registers {script} {
    rename port_registers all_port_registers
    proc port_registers {} {
        set kept {}
        dict for {inst ports} [all_port_registers] {
            if {[[$inst getMaster] isBlock]} {
                continue
            }
            set iterm [clock_pin_of $inst]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [clock_source_of [$iterm getNet]] ne "port:clk"} {
                continue
            }
            dict set kept $inst $ports
        }
        return $kept
    }
    set status [catch {uplevel 1 $script} result options]
    rename port_registers ""
    rename all_port_registers port_registers
    return -options $options $result
}

# A master's footprint: its name without the threshold-voltage flavour. The kit's three
# flavours of a cell differ only in the implant layer of their obstructions, so a
# repair that swaps a cell's flavour leaves its pins and its wires where they were,
# and its nets keep their routes (round 1 on the partition rerouted 64 nets for flavour
# swaps alone).
proc footprint {master} {
    regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
    return $base
}

# Each net's pins, with their cells' footprints and places, to find what the repair touched
proc net_signatures {} {
    set signatures {}
    foreach net [[ord::get_db_block] getNets] {
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [footprint [[$inst getMaster] getName]] \
                              [$inst getLocation] [$inst getOrient]]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

# The constraints are read once the extracted parasitics are: the port budgets count from
# the register whose clock arrival lies nearest the mean when the constraints are read,
# and read on a database without parasitics that choice is arbitrary. The top's second
# round read -199.1 ps setup on the very database and parasitics that its first round had
# read at +6.0 ps after routing; both had read the constraints before any parasitics, on
# the database before and after the first round's repair, which fits a different
# register chosen each time (not confirmed on those databases, which are gone).
if {$eco_round == 1} {
    file copy -force $stage_dir/7_route.odb $work_db
    # The copy keeps the routed database's date, which make would take for out of date.
    file mtime $work_db [clock seconds]
    extract_to_file $stage_dir/7_route.odb $stage_dir/7_eco_routed.spef
}
foreach corner {slow fast} {
    read_spef -corner $corner $stage_dir/7_eco_routed.spef
}
read_constraints
set slow_clocks [slow_clock_nets $clock_slew_bound]
puts [format "before round %d: worst setup %.1f ps, worst hold %.1f ps, %d slew or capacitance violations, %d clock nets over %.0f ps" \
          $eco_round [sta::worst_slack -max] [sta::worst_slack -min] [electrical_violations] [llength $slow_clocks] $clock_slew_bound]
report_worst_slack -max
report_worst_slack -min
if {$eco_round == 1} {
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 \
        > $report_dir/7_eco_before.rpt
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 \
        >> $report_dir/7_eco_before.rpt
}

# ECO_REPAIR=0 reads and reports the routed timing only. In the first pass the ECO's
# detailed routing of the partition stalled at 70 violations after eight iterations.
set repair [expr {![info exists ::env(ECO_REPAIR)] || $::env(ECO_REPAIR) ne "0"}]
if {!$repair} {
    puts "ECO_REPAIR=0: the routed database passes through unrepaired"
}
set fill_cells {}
foreach vt {L R SL} {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${name}_ASAP7_75t_$vt
    }
}
if {$eco_round == 1} {
    file delete $report_dir/7_eco_changes.rpt
}
proc misses {} {
    global slow_clocks
    return [expr {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0 || [electrical_violations] > 0
                  || [llength $slow_clocks] > 0}]
}
set finished [expr {!$repair || ![misses]}]
set rounds [expr {$finished ? "" : $eco_round}]
foreach round $rounds {
    puts "ECO round $round"
    set before [net_signatures]
    remove_fillers
    set cells_before [cell_places]
    global_route -start_incremental

    # Each tie cell comes to drive one load. Synthesis gives a level one tie cell for each
    # constant value, and the top's one TIEHI drove the set and reset pins of 41 flops
    # spread over 180 um, whose slew sign-off read at 0.45 ns against 0.32 on the routed
    # top. repair_design leaves such a net as it is; repair_tie_fanout puts a copy of the
    # tie cell beside each load, and legalization below places the copies.
    # A tie cell that already drives one load is left alone, since repair_tie_fanout
    # replaces every tie cell of a master it is given.
    set tie_ports {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^TIE(HI|LO)} $master -> kind]} {
            set port [expr {$kind eq "HI" ? "H" : "L"}]
            set net [[$inst findITerm $port] getNet]
            if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 2} {
                dict set tie_ports $master $port
            }
        }
    }
    dict for {master port} $tie_ports {
        set lib_cell [lindex [get_lib_cells */$master] 0]
        repair_tie_fanout -separation 0 [get_name [get_property $lib_cell library]]/$master/$port
    }

    # Repair passes over nets that case analysis holds constant, and the flow mode holds
    # test_mode at 0, so its enable tree to the clock gates (0.355 ns at sign-off) would
    # stay as routed. It is freed for repair_design and held again before timing repair.
    # The margins are smaller than at global route, since these slews are extracted: on
    # the first pass's final partition, 10% took in 171 pins where 20% took in 400.
    # Repair leaves clock nets alone. Each leaf net over the bound has its loads split
    # into groups within 15 um, each behind a buffer at its centre.
    # Port registers stay on the leaf net itself, behind no further stage, since sign-off
    # holds them within 50 ps of the mean clock arrival (flow/port_balance.tcl).
    set leaf_buffers 0
    set port_insts {}
    if {[llength $slow_clocks] > 0} {
        foreach inst [dict keys [port_registers]] {
            dict set port_insts $inst 1
        }
    }
    foreach net $slow_clocks {
        lassign [clock_net_loads $net] driver loads registers
        set kept {}
        foreach load $loads {
            if {![dict exists $port_insts [[lindex $load 0] getInst]]} {
                lappend kept $load
            }
        }
        set loads $kept
        if {[llength $loads] > 1} {
            set groups [split_loads $loads [llength $loads] [expr {15 * [[ord::get_db_block] getDbUnitsPerMicron]}]]
            incr leaf_buffers [buffer_groups $groups BUFx4_ASAP7_75t_$primary_vt eco${round}_clkleaf $leaf_buffers 1]
        }
    }
    puts "clock leaves: [llength $slow_clocks] nets over $clock_slew_bound ps split behind $leaf_buffers buffers"

    # Port registers more than 40 ps from the mean clock arrival on the extracted
    # parasitics move to a nearby leaf of the same clock source near the mean, as the tree
    # stage does (flow/port_balance.tcl); the tree stage of the partition's last rebuild
    # left two of them at +41 and +43 ps, and routing spreads the arrivals further.
    # Chain ends more than 40 ps from the mean trade places with a nearby flop near it
    # (flow/eco_scan.tcl), before the port registers' moves, which they then join.
    if {$design eq "tag_partition" && [catch {eco_scan_ends 40.0 20.0} message]} {
        puts "ECO scan ends: the trades stopped on an error, the repair goes on: $message"
    }
    if {$design eq "tag_partition" && [catch {eco_port_moves 40.0 10.0 20.0 eco${round}_*} message]} {
        puts "ECO port registers: the moves stopped on an error, the repair goes on: $message"
    }
    if {$design eq "hbm_tag_ctrl" && [catch {own_clk_port_registers {eco_port_moves 40.0 10.0 20.0 eco${round}_*}} message]} {
        puts "ECO port registers: the moves stopped on an error, the repair goes on: $message"
    }

    unset_case_analysis [get_ports test_mode]
    repair_design -slew_margin 10 -cap_margin 10
    repair_electrical_leftovers $round 0.05
    set_case_analysis 0 [get_ports test_mode]
    repair_timing -setup -setup_margin 5 -max_passes 50
    repair_timing -hold -hold_margin 5 -max_buffer_percent 2
    repair_hold_leftovers $round 5 5
    # Only new and resized cells are legalized. With every cell free, legalization moved
    # 82 cells of the partition, and detailed routing then stopped on a moved flop's scan
    # enable pin, which had no access point left (DRT-1231). A cell that only changed
    # flavour keeps its footprint and stays where it is.
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
                && [footprint [lindex [dict get $cells_before $name] 0]] eq [footprint [[$inst getMaster] getName]]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement

    # Cells the repair added, removed, resized or moved
    set cells_after [cell_places]
    set changes [open $report_dir/7_eco_changes.rpt a]
    puts $changes "round $round"
    set counts {added 0 removed 0 resized 0 swapped 0 moved 0}
    dict for {name place} $cells_after {
        if {![dict exists $cells_before $name]} {
            puts $changes "added   $name [lindex $place 0]"
            dict incr counts added
        } elseif {[footprint [lindex [dict get $cells_before $name] 0]] ne [footprint [lindex $place 0]]} {
            puts $changes "resized $name [lindex [dict get $cells_before $name] 0] -> [lindex $place 0]"
            dict incr counts resized
        } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $place 0]} {
            puts $changes "swapped $name [lindex [dict get $cells_before $name] 0] -> [lindex $place 0]"
            dict incr counts swapped
        } elseif {[dict get $cells_before $name] ne $place} {
            puts $changes "moved   $name [lindex $place 0]"
            dict incr counts moved
        }
    }
    dict for {name place} $cells_before {
        if {![dict exists $cells_after $name]} {
            puts $changes "removed $name [lindex $place 0]"
            dict incr counts removed
        }
    }

    # Nets whose pins were added, removed, resized or moved are routed again
    set after [net_signatures]
    set block [ord::get_db_block]
    set rerouted 0
    dict for {name pins} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
            set net [$block findNet $name]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            puts $changes "rerouted $name"
            incr rerouted
        }
    }
    close $changes
    puts [format "ECO repair: %d cells added, %d removed, %d resized, %d changed flavour only, %d moved, %d nets to route again (%s)" \
              [dict get $counts added] [dict get $counts removed] [dict get $counts resized] [dict get $counts swapped] [dict get $counts moved] \
              $rerouted $report_dir/7_eco_changes.rpt]
    if {$rerouted == 0} {
        # Flavour swaps alone keep every wire, so the extracted parasitics still hold
        # and the work database takes the swaps without routing.
        global_route -end_incremental
        filler_placement $fill_cells
        global_connect
        write_db $work_db
        puts [format "ECO round %d changed no net; the repair stops here: worst setup %.1f ps, worst hold %.1f ps on the same parasitics" \
                  $round [sta::worst_slack -max] [sta::worst_slack -min]]
        set finished 1
        break
    }
    global_route -end_incremental -congestion_report_file $report_dir/7_eco_congestion.rpt

    # Wire ends on gcell lines over their own pins
    # Detailed routing cuts wires at its workers' edges, which lie on gcell lines. Where
    # such a cut ends on a pin whose access points all lie in the next worker, the
    # incremental route attaches the pin to that worker and stops (DRT-1231), as on the
    # partition's dirty[1147]/SE and a tracker flop's D. Those nets are routed again.
    set block [ord::get_db_block]
    set grid [$block getGCellGrid]
    set lines_x {}
    foreach x [$grid getGridX] {
        dict set lines_x $x 1
    }
    set lines_y {}
    foreach y [$grid getGridY] {
        dict set lines_y $y 1
    }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set cut_nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} {
            continue
        }
        set ends {}
        $paths begin [$net getWire]
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    continue
                }
                set layer [$shape getTechLayer]
                foreach x [list [$shape xMin] [$shape xMax]] {
                    if {[dict exists $lines_x $x]} {
                        lappend ends $layer $x [expr {([$shape yMin] + [$shape yMax]) / 2}]
                    }
                }
                foreach y [list [$shape yMin] [$shape yMax]] {
                    if {[dict exists $lines_y $y]} {
                        lappend ends $layer [expr {([$shape xMin] + [$shape xMax]) / 2}] $y
                    }
                }
            }
        }
        if {$ends eq ""} {
            continue
        }
        set on_pin 0
        foreach iterm [$net getITerms] {
            foreach geometry [$iterm getGeometries] {
                lassign $geometry pin_layer rect
                foreach {layer x y} $ends {
                    if {$layer eq $pin_layer && [$rect xMin] <= $x && $x <= [$rect xMax]
                            && [$rect yMin] <= $y && $y <= [$rect yMax]} {
                        set on_pin 1
                    }
                }
            }
        }
        if {$on_pin} {
            odb::dbWire_destroy [$net getWire]
            lappend cut_nets [$net getName]
        }
    }
    puts "ECO routing: [llength $cut_nets] untouched nets end a wire on a gcell line over their own pin and are routed again: $cut_nets"

    # A pin that still has no access point (DRT-1231) stops the first attempt. The
    # second takes the wires off every signal net and routes the whole level again on
    # the global routes' guides.
    for {set attempt 1} {1} {incr attempt} {
        set route_log ""
        # The command goes to tee as a list: a braced command reached detailed_route
        # with the report's path unsubstituted, and routing that had ended clean
        # then failed on writing its markers (ODB-0269).
        if {![catch {tee -variable route_log [list detailed_route -output_drc $report_dir/7_eco_drc.rpt -verbose 1]} message]} {
            break
        }
        if {$attempt >= 2 || ![regexp {Pin (\S+)/\S+ does not have access point} $route_log -> cell]} {
            error $message
        }
        set destroyed 0
        foreach net [$block getNets] {
            if {![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr destroyed
            }
        }
        puts "ECO routing: no access point on a pin of $cell; the wires of all $destroyed signal nets are routed again"
    }
    check_antennas -report_file $report_dir/7_eco_antenna.rpt

    filler_placement $fill_cells
    global_connect
    check_placement -verbose

    set markers [detailed_route_num_drvs]
    puts "ECO routing left $markers violations"
    if {$markers > 0} {
        write_db $stage_dir/7_eco_failed.odb
        error "ECO routing left $markers violations, see $report_dir/7_eco_drc.rpt"
    }

    write_db $work_db
    extract_routed $work_db $stage_dir/7_eco_routed.spef
    set slow_clocks [slow_clock_nets $clock_slew_bound]
    puts [format "after ECO round %d: worst setup %.1f ps, worst hold %.1f ps, %d slew or capacitance violations, %d clock nets over %.0f ps" $round \
              [sta::worst_slack -max] [sta::worst_slack -min] [electrical_violations] \
              [llength $slow_clocks] $clock_slew_bound]
    set finished [expr {![misses] || $round >= $max_rounds}]
}
if {$finished} {
    file delete $stage_dir/7_eco_routed.spef
    set file [open $done_marker w]
    puts $file $eco_round
    close $file
}

report_worst_slack -max
report_worst_slack -min
report_tns
