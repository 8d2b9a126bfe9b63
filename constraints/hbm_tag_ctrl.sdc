# hbm_tag_ctrl constraints for the func, shift and bist modes, and the flow's own (ps, fF)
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
    error "hbm_tag_ctrl.sdc: unknown mode $mode"
}

# Clocks
# Scan shift runs every clock at 10 ns.
if {$mode eq "shift"} {
    array set period {clk 10000 hclk 10000 tck 10000}
} else {
    array set period {clk 1000 hclk 2500 tck 20000}
}
foreach clock {clk hclk tck} {
    create_clock -name $clock -period $period($clock) [get_ports $clock]
    set_clock_uncertainty -setup 30 [get_clocks $clock]
    set_clock_uncertainty -hold 10 [get_clocks $clock]
}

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
# the test enable is taken as 0 at the gates alone. The top's own logic has no clock
# gates; the partitions' gates are found when their netlists are read with the top's.
if {$mode eq "shift"} {
    set gate_cells [get_cells -quiet -hierarchical -filter "ref_name =~ ICGx*" *]
    if {[llength $gate_cells] > 0} {
        set_case_analysis 0 [get_pins -of_objects $gate_cells -filter "name == SE"]
    }
}

# BIST selection at the error log
# Shift and the flow mode leave the bist_owned registers free.
set bist_select [get_pins -of_objects [get_cells *bist_owned*] -filter "direction == output"]
if {$mode eq "bist"} {
    # Each log SRAM collar owns its macro through bist_owned, whose inverted output is
    # held low here: BIST owns the macros.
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
# The fakeram views are typical only, so they carry a 10% derate.
set typical_only [get_lib_cells */fakeram_*]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# Drivers and loads
# The hand-off timing views are written without drivers (SDC_VIEWS set), because the
# timing model would count the driver into every arc.
if {![info exists ::env(SDC_VIEWS)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Fabric ports, south edge
set outside [at_mean_arrival clk]
set fabric_inputs [get_ports -filter "direction == input" {fab0_* fab1_*}]
set fabric_outputs [get_ports -filter "direction == output" {fab0_* fab1_*}]
set_input_delay {*}$outside -max 450 $fabric_inputs
set_input_delay {*}$outside -min 0 $fabric_inputs
set_output_delay {*}$outside -max 450 $fabric_outputs
set_output_delay {*}$outside -min 0 $fabric_outputs

# Pseudo-channel and DDR5 writeback ports, north edge
set memory_inputs [get_ports -filter "direction == input" {pch* ddr*}]
set memory_outputs [get_ports -filter "direction == output" {pch* ddr*}]
set_input_delay {*}$outside -max 400 $memory_inputs
set_input_delay {*}$outside -min 0 $memory_inputs
set_output_delay {*}$outside -max 400 $memory_outputs
set_output_delay {*}$outside -min 0 $memory_outputs

# AHB-Lite, west edge
set outside [at_mean_arrival hclk]
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$outside -max 1000 $ahb_inputs
set_input_delay {*}$outside -min 0 $ahb_inputs
set_output_delay {*}$outside -max 1000 $ahb_outputs
set_output_delay {*}$outside -min 0 $ahb_outputs

# TAP, west edge
# jtag_tdo leaves on the falling edge of tck, which its register already models. In
# shift, where tck runs at 10 ns, the TAP keeps 1 ns outside like the AHB ports.
set outside [at_mean_arrival tck]
set tap_budget [expr {$mode eq "shift" ? 1000 : 8000}]
set tap_inputs [get_ports {jtag_tms jtag_tdi}]
set_input_delay {*}$outside -max $tap_budget $tap_inputs
set_input_delay {*}$outside -min 0 $tap_inputs
set_output_delay {*}$outside -max $tap_budget [get_ports jtag_tdo]
set_output_delay {*}$outside -min 0 [get_ports jtag_tdo]

# Scan chains, west edge
# Chains 18 and 19 belong to hclk and tck, the others to clk. Their ports take 40% of
# the period of their clock, as the AHB and TAP ports do.
foreach clock {clk hclk tck} bits {{0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17} 18 19} {
    set outside [at_mean_arrival $clock]
    set budget [expr {0.4 * $period($clock)}]
    set inputs [get_ports [lmap bit $bits {format scan_in\[%d\] $bit}]]
    set outputs [get_ports [lmap bit $bits {format scan_out\[%d\] $bit}]]
    set_input_delay {*}$outside -max $budget $inputs
    set_input_delay {*}$outside -min 0 $inputs
    set_output_delay {*}$outside -max $budget $outputs
    set_output_delay {*}$outside -min 0 $outputs
}

# Resets
foreach port {rst_n hresetn trst_n} clock {clk hclk tck} {
    # Each reset is asserted asynchronously, released through a two-flop synchronizer
    # and forces its domain's ready and credit outputs low at once. One period of its
    # own clock bounds it. trst_n reaches the TAP's flops only through its synchronizer,
    # and through the synchronizer's bypass in test mode.
    set_max_delay -ignore_clock_latency $period($clock) -from [get_ports $port]
    # An asynchronous reset has no hold requirement at the port.
    set_false_path -hold -from [get_ports $port]
}

# Reset release into the completion credit outputs
# The partitions take the core reset synchronizer's output unpipelined on their rst_n
# and gate their completion credit outputs with it. A released rst_n finds the credit
# registers behind that gate still cleared, so no edge that the synchronizer launches
# on clk reaches these ports. The bench asserts it: every completion credit output
# stays low from the fall of rst_n until eight cycles after its release. The assertion
# of the reset is asynchronous and keeps the bound set on rst_n above.
set_false_path -from [get_cells *u_core_reset_sync.stage2*] -through [get_pins u_partition*/rst_n] -to [get_ports {pch*_cpl_credit ddr*_wbc_credit}]

# Crossings
foreach clock {hclk tck} {
    # hclk and tck meet clk only in four-phase handshakes and two-flop synchronizers.
    # One core period keeps each crossing's wires short and its data settled before the
    # synchronized request arrives.
    set_max_delay -ignore_clock_latency $period(clk) -from [get_clocks $clock] -to [get_clocks clk]
    # The synchronizers and the handshake make hold across the crossing moot.
    set_false_path -hold -from [get_clocks $clock] -to [get_clocks clk]
    # The same holds for the acknowledge and status paths from clk back to hclk and tck.
    set_max_delay -ignore_clock_latency $period(clk) -from [get_clocks clk] -to [get_clocks $clock]
    # The synchronizers and the handshake make hold across the crossing moot.
    set_false_path -hold -from [get_clocks clk] -to [get_clocks $clock]
}
