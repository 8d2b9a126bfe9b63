# tag_partition constraints for the func, shift and bist modes, and the flow's own (ps, fF)
source /opt/signoff/sdc.tcl

# Mode
# SDC_MODE names the mode. Sign-off's own mode name stands in when it is unset.
set mode func
if {[info exists ::env(SDC_MODE)]} {
    set mode $::env(SDC_MODE)
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
# The flow mode is func with the scan enable and the BIST selection left free, so that
# placement, the clock tree and repair see the shift and BIST paths too.
if {$mode ni {func shift bist flow}} {
    error "tag_partition.sdc: unknown mode $mode"
}

# Core clock
set period [expr {$mode eq "shift" ? 10000 : 1000}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Test controls
# Scan enable and test mode are static within each mode: both high while shifting, both
# low in functional and BIST operation.
if {$mode eq "flow"} {
    set_case_analysis 0 [get_ports test_mode]
    # The enable is static in every sign-off mode, so its setup is timed in none of them.
    # Here its hold and the shift paths behind it are timed, so that repair sees both.
    set_false_path -setup -from [get_ports scan_en]
} else {
    set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports {scan_en test_mode}]
}

# Clock gates in shift mode
# test_mode holds each integrated clock gate's test enable (SE) at 1 while shifting, and
# OpenSTA then passes no clock edge through the gate, which would leave every register
# behind a gate untimed. The gate's clock arc is the same whichever enable opens it, so
# the test enable is taken as 0 at the gates alone: the registers behind them are then
# clocked and timed, and the gates' own enable checks are timed at the shift period.
if {$mode eq "shift"} {
    set gate_test_enables [get_pins -of_objects [get_cells -filter "ref_name =~ ICGx*" *] -filter "name == SE"]
    if {[llength $gate_test_enables] == 0} {
        error "tag_partition.sdc: no clock gate test enable found for shift mode"
    }
    set_case_analysis 0 $gate_test_enables
}

# BIST selection at the collars
# Shift and the flow mode leave the bist_owned registers free.
set bist_select [get_pins -of_objects [get_cells *bist_owned*] -filter "direction == output"]
if {$mode eq "bist"} {
    # Each collar owns its macro through bist_owned, whose inverted output is held low
    # here: BIST owns the macros.
    set_case_analysis 0 $bist_select
} elseif {$mode eq "func"} {
    # bist_owned held low (QN high): the functional ports own the macros.
    set_case_analysis 1 $bist_select
}

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM macros
# The fakeram and fakeregfile views are typical only, so they carry a 10% derate.
set typical_only [get_lib_cells {*/fakeram_* */fakeregfile_*}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# Drivers and loads
# The partition's timing views are written without drivers (SDC_VIEWS set), because
# the timing model would count the driver into every arc. They are characterized over
# the slews at the inputs instead.
if {![info exists ::env(SDC_VIEWS)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

set outside [at_mean_arrival clk]

# South edge: core reset, requests, responses, configuration, status, events, BIST and scan
# 550 ps lies outside the partition, for the top's registers, wires and repeaters.
set south {rst_n req_* rsp0_* rsp1_* cfg_* stat_* evt_* bist_* scan_in* scan_out*}
set south_inputs [get_ports -filter "direction == input" $south]
set south_outputs [get_ports -filter "direction == output" $south]
set_input_delay {*}$outside -max 550 $south_inputs
set_input_delay {*}$outside -min 0 $south_inputs
set_output_delay {*}$outside -max 550 $south_outputs
set_output_delay {*}$outside -min 0 $south_outputs

# North edge: pseudo-channel and DDR5 writeback ports
# 500 ps covers the neighbours' 400 ps and the top's port buffer and wire.
set north {pch0_* pch1_* ddr_*}
set north_inputs [get_ports -filter "direction == input" $north]
set north_outputs [get_ports -filter "direction == output" $north]
set_input_delay {*}$outside -max 500 $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs
set_output_delay {*}$outside -max 500 $north_outputs
set_output_delay {*}$outside -min 0 $north_outputs

# Core reset
# rst_n is the top's synchronized reset, asserted asynchronously and released on an
# edge. Its one register, reset_edge_q at the south pin, is timed as a south input above.
# It also forces the credit outputs low at once, through one gate each. Their registers
# are still held in reset when it is released, so only the assertion travels this way.
# The south input delay means nothing to an asynchronous assertion and is added back,
# with the mean clock arrival that it counts from, which -ignore_clock_latency leaves
# in (the slow corner's, where the flow loads two). A period then bounds the path from
# this port to the register that takes the credit, 500 ps of it inside the partition.
set_max_delay -ignore_clock_latency [expr {$period + 550 + [mean_clock_arrival clk slow]}] -from [get_ports rst_n] -to [get_ports -filter "direction == output" *credit*]
# The assertion is asynchronous, so the gated path has no hold requirement.
set_false_path -hold -from [get_ports rst_n] -to [get_ports -filter "direction == output" *credit*]
