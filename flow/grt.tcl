# Global routing, repair on its parasitics, fillers
source flow/common.tcl

set ::clock_tree_built 1
load_stage $stage_dir/5_cts.odb
set_dont_use $dont_use_placed_cells
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
set_estimate_layers
set top_layer [top_routing_layer]

# Clock nets without non-default rules
# The tree builder gives its root nets double spacing. In the partition's crowded
# tracker the router dropped those rules one net at a time (GRT-0273), which took most
# of its 23 minutes, and an incremental update after repair then failed with an edge
# usage of 65535 (GRT-0228). The rules are taken off before routing instead.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr ndr_nets
    }
}
puts "non-default rules taken off $ndr_nets nets"

# Routing resources
# M2 and M3 carry the cells' pins and rails, so they keep more room in reserve.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-$top_layer 0.15
# A partition placement with its south port registers moved to the pins still
# overflowed in 241 places after 30 rounds, so the router gets 60. A design that
# converges sooner stops there.
global_route -congestion_iterations 60 -congestion_report_file $report_dir/6_grt_congestion.rpt -verbose

# Incremental routing after edits, which must leave no overflow. It is allowed through
# only so that the report and a database show where any overflow lies.
proc end_incremental_route {name} {
    global report_dir stage_dir
    set congestion_report $report_dir/6_grt_${name}_congestion.rpt
    file delete $congestion_report
    global_route -end_incremental -allow_congestion -congestion_report_file $congestion_report
    set overflow_regions 0
    if {[file exists $congestion_report]} {
        set file [open $congestion_report]
        set overflow_regions [regexp -all {violation type} [read $file]]
        close $file
    }
    if {$overflow_regions > 0} {
        write_db $stage_dir/6_grt_overflow.odb
        error "global routing after $name left $overflow_regions overflowing regions, see $congestion_report"
    }
}

# Clock balance at the top, on global-route parasitics
# Estimated at the tree stage, the top's clock read 50 ps to 100 ps off what the routes
# give: the trunk reaches the two middle partitions about 100 ps before the outer ones,
# and the register tree, which spans the die, comes out later than estimated. Here the
# early partitions are padded to the latest, the register tree's delay chain is cut
# back again to their mean, and the constraints are read again so that the port
# budgets follow. The partition's tree is balanced at its own tree stage.
if {$design eq "hbm_tag_ctrl"} {
    source flow/clock_balance.tcl
    detailed_placement
    estimate_parasitics -global_routing
    set pads [plan_partition_pads]
    set cut [trim_register_chain 1 [pad_shifts $pads]]
    # Edited under placement estimates, then routed afresh (the top routes in under half
    # a minute): edits while global-route parasitics were current stopped the estimator
    # (EST-0104, GRT-0703).
    estimate_parasitics -placement
    apply_partition_pads $pads BUFx12_ASAP7_75t_$primary_vt
    # remove_buffers with no names would strip every buffer, the clock tree too
    if {[llength $cut] > 0} {
        remove_buffers {*}$cut
    }
    detailed_placement
    global_route -congestion_iterations 30 -congestion_report_file $report_dir/6_grt_balance_congestion.rpt
    read_constraints
}

# Clock balance and port registers in the partition, on global-route parasitics
# In a partition rebuild, the tree stage read the register tree (2,855 registers, 444 of
# the 448 port registers among them) 2 ps ahead of the 9,126 registers behind clock
# gates on placement estimates; this stage's routes read it 27 ps ahead and the final
# extraction 35 ps, with the mean clock arrival 37 ps later than at the tree stage, so
# that sign-off found 40 port registers more than 50 ps from the mean. The gated trees'
# branch nets run long round the SRAMs, which the estimates don't see. Here the register
# tree gets delay buffers in front of it until it meets the gated trees on the routes,
# and the port registers still more than 30 ps from the mean then move to a leaf near it
# within 20 um, as at the tree stage (flow/port_balance.tcl) but without its taps: a
# tap added here took its registers from +45 to +67 ps.
# The edits are made inside an incremental route, under placement estimates: inserted
# with the routes' parasitics current, a buffer stopped the session (a floating-point
# exception in insert_buffer), and a second full global route in the session left some
# 1,000 pins without routes (EST-0026). After the edits the placement estimates are
# made once more before the routes' parasitics: the estimator lists every net that an
# edit touches as stale, only a placement estimate empties that list, and with it left
# full the next repair round stopped (EST-0104).
proc edit_on_routes {name script} {
    global_route -start_incremental
    estimate_parasitics -placement
    uplevel 1 $script
    detailed_placement
    end_incremental_route $name
    estimate_parasitics -placement
    estimate_parasitics -global_routing
    read_constraints
}
if {$design eq "tag_partition"} {
    source flow/clock_balance.tcl
    source flow/port_balance.tcl
    estimate_parasitics -global_routing
    set additions [plan_register_chain_additions]
    if {[llength $additions] > 0} {
        edit_on_routes register_tree {
            puts "register tree: [add_register_chain_buffers $additions] delay buffers added"
        }
    }
    set plan [plan_port_registers 30.0 10.0 20.0]
    if {[llength [lindex $plan 0]] > 0} {
        edit_on_routes port_registers {
            apply_port_plan [list [lindex $plan 0] {}]
        }
    }
    report_port_registers $report_dir/6_grt_port_registers.rpt
}

# Repair on global-route parasitics, in two rounds
# The nets that a round resizes or buffers are routed again when it ends, and some of
# them come back with a detour round a macro that the round did not see: in the
# partition a 27 um net beside a tag bank came back 100 um long, and a path repaired
# to +5 ps read -171 ps. The second round repairs on those routes, and a third runs
# where the second still leaves a miss: a partition rebuild whose tree stage moved 33
# port registers' clock pins read -59.8 ps after its second round (a path from the row
# write's gated tree into the T2 stage's, launched 136 ps after its capture).
foreach round {1 2 3} {
    estimate_parasitics -global_routing
    if {$round == 3 && [sta::worst_slack -max] >= 0 && [sta::worst_slack -min] >= 0} {
        break
    }
    global_route -start_incremental
    puts "repair round $round"
    report_worst_slack -max
    report_worst_slack -min
    # Repair keeps margins for what routing adds. Global-route parasitics read the worst
    # routed net, a test enable across the dirty array's clock gates, at 229 ps where its
    # extraction gave 355 ps, and the routed partition came out 24 ps worse in setup than
    # this stage left it. The case analysis is lifted for it, so that the test-mode
    # and BIST nets are repaired too.
    without_case_analysis {
        repair_design -slew_margin 30 -cap_margin 20
    }
    repair_timing -setup -setup_margin 20 -max_passes 100
    report_checks -path_delay min -format full_clock_expanded -fields {cap slew fanout} -digits 1
    repair_timing -hold -hold_margin 10 -max_buffer_percent 10
    detailed_placement
    end_incremental_route repair_$round
    estimate_parasitics -global_routing
    puts "after repair round $round"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
}

# Antennas
# The kit's technology LEF carries no antenna rules, so this finds nothing to repair
# today; it stays so that a LEF with rules is repaired here, before detailed routing.
repair_antennas -ratio_margin 30
check_placement

# Fillers and decaps, placed before detailed routing so that its wires keep clear of them
# Each Vt has its own implant, so every gap takes a filler of its neighbours' Vt.
set fill_cells {}
foreach vt {L R SL} {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${name}_ASAP7_75t_$vt
    }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# Reports
estimate_parasitics -global_routing
source flow/load_groups.tcl
report_clock_pin_slew 55.0
check_constraints
report_stage 6_grt
report_units $report_dir/6_grt_units.rpt
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $stage_dir/6_grt.odb
