# Clock tree, then timing repair at the slow and fast corners
source flow/common.tcl

load_stage $stage_dir/4_place.odb
set_dont_use $dont_use_placed_cells
set_estimate_layers
set block [ord::get_db_block]

# SRAM clock pins
# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of
# the registers that read and write them. Their clock pins are taken off the clock net
# here and hung on the nearest leaf of the register tree once it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq "tag_partition"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
            lappend sram_clocks $iterm [$iterm getNet]
            $iterm disconnect
        }
    }
}

# Tree
# LVT buffers, as the flops. At the top, the partitions' clock pins are sinks with their
# own insertion delay (their Liberty views' clock tree path), so the tree reaches them
# earlier by that much. Leaf clusters are held to 20 sinks within 40 um: left to itself
# the builder chose 30 within 50 um, and behind the verdict's clock gate one buffer
# drove 19 sinks across 113 um, which sign-off read at 200 ps of clock slew.
set clock_buffers [list BUFx4_ASAP7_75t_$primary_vt BUFx8_ASAP7_75t_$primary_vt BUFx12_ASAP7_75t_$primary_vt]
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_$primary_vt -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40

# SRAM clock pins onto the register tree
# A leaf is a clock buffer that drives register clock pins and reaches the SRAM's
# original clock net through buffers alone, so that no clock gate stands between.
# Each SRAM gets a buffer of its own beside the leaf, fed from the leaf's input: hung
# on the leaf itself, an SRAM's clock pins and the wire to them took the registers of
# that leaf to 90 ps of clock slew at the typical corner.
proc reaches_net {inst root} {
    for {set depth 0} {$depth < 2000} {incr depth} {
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            return 0
        }
        set net [$input getNet]
        if {$net eq $root} {
            return 1
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return 0
        }
        set inst $driver
    }
    return 0
}

set leaves {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match *DF* [[[$iterm getInst] getMaster] getName]]} {
            lappend leaves $inst
            break
        }
    }
}
set sram_buffers {}
foreach {iterm root} $sram_clocks {
    set macro [[$iterm getInst] getName]
    if {[dict exists $sram_buffers $macro]} {
        $iterm connect [dict get $sram_buffers $macro]
        continue
    }
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    set best 0
    foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {($nearest eq "" || $distance < $best) && [reaches_net $leaf $root]} {
            set nearest $leaf
            set best $distance
        }
    }
    if {$nearest eq ""} {
        error "no leaf of the [$root getName] tree for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set index [dict size $sram_buffers]
    set buffer [odb::dbInst_create $block [$nearest getMaster] sram_clkbuf_$index]
    set net [odb::dbNet_create $block sram_clknet_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}[$nearest getLocation]
    $buffer setPlacementStatus PLACED
    $iterm connect $net
    dict set sram_buffers $macro $net
    puts [format "SRAM clock %s/%s on %s beside %s, %.1f um away" $macro [[$iterm getMTerm] getName] \
        [$buffer getName] [$nearest getName] [expr {$best / double([$block getDbUnitsPerMicron])}]]
}

# Clock gates beside their gated trees' roots
# The builder places a gated tree's first buffer at the centre of its sinks, while the
# clock gate (ICGx1) stays where placement put it, beside its enable logic. In a
# partition rebuild the row writer's history gate stood east of a bank SRAM, 23 um from
# its root buffer and from the leaf that clocks it, both west of the SRAM; the global
# route read the gate's output net at 28 fF with 0.45 ns of slew, and its registers were
# clocked about 300 ps after the rest (late arrivals at the slow corner), which cost
# -64 ps of setup at global route. A gate more than 8 um from its tree's root buffer
# (the tree's dummy loads aside) is moved beside the root, and its enable, a data net
# that timing repair sees, takes the longer wire.
proc gates_beside_roots {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set moved_roots 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set net [[$inst findITerm GCLK] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal] && ![string match clkload* [[$iterm getInst] getName]]} {
                lappend loads [$iterm getInst]
            }
        }
        if {[llength $loads] != 1 || ![string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
            continue
        }
        set root [lindex $loads 0]
        lassign [$inst getLocation] gate_x gate_y
        lassign [$root getLocation] root_x root_y
        set distance [expr {(abs($gate_x - $root_x) + abs($gate_y - $root_y)) / double($dbu)}]
        if {$distance > 8.0} {
            $inst setLocation $root_x $root_y
            $inst setPlacementStatus PLACED
            puts [format "clock gate %s moved beside its tree's root %s, %.1f um" [$inst getName] [$root getName] $distance]
            incr moved_roots
        }
    }
    puts "clock gates moved beside their trees' roots: $moved_roots"
}
gates_beside_roots
detailed_placement

# Constraints again, with port budgets from the tree's mean arrival
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Long clock wires
# Behind the clock gates the builder adds no leaf clusters, and some of the last nets
# there run over 100 um to scattered registers (90 ps of slew at the slow corner behind
# the lookup's read gate). Wires over 60 um get a buffer.
repair_clock_nets -max_wire_length 60
detailed_placement
estimate_parasitics -placement

# Clock leaf nets
# The leaves behind the clock gates are not clustered, and in the routed partition of
# the second pass a tracker entry's last buffer drove ten registers spread over 50 by
# 28 um through 228 um of wire (185 ps of clock slew at the slow corner). The router
# took most leaf nets to about twice their Steiner length, which the estimates here
# never show. A clock net whose loads and driver spread over more than 35 um is split
# into groups within 20 um, each behind a buffer at its centre.
source flow/load_groups.tcl
set dbu [$block getDbUnitsPerMicron]
set split_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    lassign [clock_net_loads $net] driver loads registers
    if {$registers == 0 || $driver eq "" || [llength $loads] < 2} {
        continue
    }
    if {[load_spread [concat $loads [list [list $driver {*}[$driver getLocation]]]]] > 35 * $dbu} {
        lappend split_nets $loads
    }
}
set leaf_buffers 0
foreach loads $split_nets {
    set groups [split_loads $loads [llength $loads] [expr {20 * $dbu}]]
    incr leaf_buffers [buffer_groups $groups BUFx4_ASAP7_75t_$primary_vt clkleaf $leaf_buffers 1]
}
puts "leaf nets: [llength $split_nets] split behind $leaf_buffers buffers"
detailed_placement
estimate_parasitics -placement

# Register tree balance, measured once the clock nets are repaired
source flow/clock_balance.tcl
trim_register_chain

read_constraints

# Port registers near the mean clock arrival (flow/port_balance.tcl)
if {$design eq "tag_partition"} {
    source flow/port_balance.tcl
    estimate_parasitics -placement
    balance_port_registers 20.0 10.0 20.0
    estimate_parasitics -placement
}

# Scan chains in clock tree order
# The partition's chains are stitched again along its tree, before hold repair. The
# top's own chains keep their order by location: its tree spans 642 um, and chain ends
# anywhere on it would leave long links to its scan ports on the west edge.
if {$design eq "tag_partition"} {
    source flow/scan.tcl
    scan_restitch [dict get $scan_chains $design] [mean_clock_arrival clk slow] 20.0
}

# Test nets as trees
# Repair splits a net only where its estimate calls for it, and the clock gates' test
# enable came out of the first pass's placement as nets of up to 137 loads on 260 um
# of wire, estimated at 209 ps after the tree and read at 355 ps by sign-off. Below
# every pin that the case analysis holds, a net of more than 16 loads is split into
# groups of nearby loads, each behind a buffer of its own.
# insert_buffer updates the estimates, which the chain edits have left stale (EST-0104)
estimate_parasitics -placement
set test_loads 16
set nets {}
foreach port [all_inputs] {
    if {[sta::pin_case_logic_value [sta::find_pin [get_full_name $port]]] in {0 1}} {
        lappend nets [[$block findBTerm [get_full_name $port]] getNet]
    }
}
foreach pin [all_registers -output_pins] {
    if {[sta::pin_case_logic_value $pin] in {0 1}} {
        lappend nets [[sta::sta_to_db_pin $pin] getNet]
    }
}
set groups 0
set dbu [$block getDbUnitsPerMicron]
while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            lappend nets [[$inst findITerm Y] getNet]
        }
        lappend loads [list $iterm {*}[$inst getLocation]]
    }
    if {[llength $loads] <= $test_loads} {
        continue
    }
    set spread [expr {[load_spread $loads] + 1}]
    incr groups [buffer_groups [split_loads $loads $test_loads $spread] BUFx4_ASAP7_75t_R test_tree $groups]
}
puts "test nets: $groups groups of at most $test_loads loads behind buffers of their own"

# Design repair, test nets included
# Global routing repairs with the case analysis set, so the test nets are repaired here
# with a 20% margin, and next in the ECO.
estimate_parasitics -placement
without_case_analysis {
    repair_design -slew_margin 20 -cap_margin 20
}
detailed_placement

# Timing repair at both corners
# The 15 ps hold margin covers the difference between the flow's estimates and
# extracted parasitics, and the few ps by which hold inside a partition reads worse in
# flat timing. Hold repair may use the HB delay cells, which the platform's *xp*
# pattern bars.
estimate_parasitics -placement
repair_timing -setup -setup_margin 5 -max_passes 200
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
repair_timing -hold -hold_margin 15 -max_buffer_percent 30
repair_timing -hold -hold_margin 15 -max_buffer_percent 30

# Hold cells, counted here
# repair_timing's own count starts again from zero whenever it backs out an insertion
# that cost setup or slew, so its log reports only the cells added since the last one
# backed out, and its -max_buffer_percent limit never trips.
set hold_cells 0
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
        incr hold_cells
    }
}
puts "hold cells in the design: $hold_cells"
# Legalization can push a root buffer out of a crowded channel: the history gate's root
# stood within 8 um of it between two bank SRAMs after the tree, and 23 um from it on
# the far side of one at the end of the stage. The gates are checked again once every
# cell has its place.
gates_beside_roots
detailed_placement
optimize_mirroring
check_placement -verbose

# Reports
estimate_parasitics -placement
check_constraints
report_stage 5_cts
report_units $report_dir/5_cts_units.rpt
report_clock_skew > $report_dir/5_cts_skew.rpt
report_clock_latency >> $report_dir/5_cts_skew.rpt
if {$design eq "tag_partition"} {
    report_port_registers $report_dir/5_cts_port_registers.rpt
}
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $stage_dir/5_cts.odb
write_verilog $stage_dir/5_cts.v
