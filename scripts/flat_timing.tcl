# Flat timing of hbm_tag_ctrl with its four partitions as netlists, one mode and corner a session (sta)
# With FLAT_PARTITION_VIEW set, the partitions are that Liberty view instead, as the top's sign-off sees them.
source flow/platform.tcl

set corner $::env(FLAT_CORNER)
set mode $::env(SDC_MODE)
set report_dir $::env(FLAT_REPORTS)
set top_netlist $::env(FLAT_TOP_NETLIST)
set partition_netlist $::env(FLAT_PARTITION_NETLIST)
set top_spef [expr {[info exists ::env(FLAT_TOP_SPEF)] ? $::env(FLAT_TOP_SPEF) : ""}]
set partition_spef [expr {[info exists ::env(FLAT_PARTITION_SPEF)] ? $::env(FLAT_PARTITION_SPEF) : ""}]
set partition_view [expr {[info exists ::env(FLAT_PARTITION_VIEW)] ? $::env(FLAT_PARTITION_VIEW) : ""}]
set without_spef [expr {[info exists ::env(FLAT_NO_SPEF)] && $::env(FLAT_NO_SPEF) eq "1"}]
set ideal_clocks [expr {[info exists ::env(FLAT_IDEAL_CLOCKS)] && $::env(FLAT_IDEAL_CLOCKS) eq "1"}]
file mkdir $report_dir
set prefix $report_dir/${mode}_$corner
set started [clock seconds]

set inputs [list $top_netlist [expr {$partition_view eq "" ? $partition_netlist : $partition_view}]]
foreach path $inputs {
    if {![file readable $path]} {
        error "no netlist or view $path"
    }
}
set spef_files [expr {$partition_view eq "" ? [list $top_spef $partition_spef] : [list $top_spef]}]
if {$without_spef} {
    if {$top_spef ne "" || $partition_spef ne ""} {
        error "FLAT_NO_SPEF is set together with SPEF files"
    }
} else {
    foreach path $spef_files {
        if {$path eq "" || ![file readable $path]} {
            error "no parasitics: '$path' (flat timing needs both levels' SPEF; FLAT_NO_SPEF=1 runs without, for development only)"
        }
    }
}

# Output of a command, caught for a look at its warnings
# OpenSTA's with_output_to_variable runs the body in its own scope and swallows its
# errors, so this one runs it in the caller's and passes errors on.
proc capture {name body} {
    upvar 1 $name text
    sta::redirect_string_begin
    set code [catch {uplevel 1 $body} result options]
    set text [sta::redirect_string_end]
    return -options $options $result
}

# Views of one corner
# The macros have a typical view only, which the SDC derates by 10%.
set kit_corner [dict get {slow SS fast FF} $corner]
foreach lib [concat [corner_libs $kit_corner] $macro_libs] {
    read_liberty $lib
}

# Both netlists, linked flat, or the top's netlist with the partition view
if {$partition_view eq ""} {
    read_verilog $partition_netlist
} else {
    read_liberty $partition_view
}
read_verilog $top_netlist
link_design hbm_tag_ctrl

# Taps and fill have no Liberty and stay black boxes. Anything else would drop paths.
set unknown {}
foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    if {[$inst liberty_cell] eq "NULL" && ![regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
        lappend unknown "[get_full_name $inst] ($cell)"
    }
}
if {[llength $unknown]} {
    error "[llength $unknown] instances have no Liberty view, first [lindex $unknown 0]"
}

set partitions [lsort -dictionary [lmap cell [get_cells -filter "ref_name == tag_partition" *] { get_full_name $cell }]]
if {[llength $partitions] != 4} {
    error "expected four tag_partition instances, found [llength $partitions]: $partitions"
}
foreach partition $partitions {
    set linked [get_property [get_cells $partition] is_hierarchical]
    if {$partition_view eq "" && !$linked} {
        error "$partition is not linked to the partition netlist"
    }
    if {$partition_view ne "" && $linked} {
        error "$partition is linked to a netlist, not to the view $partition_view"
    }
}

puts "STEP linked at [expr {[clock seconds] - $started}] s"

# Parasitics of each level
# Each copy of the partition takes the same SPEF under its own instance path.
set unannotated 0
if {!$without_spef} {
    capture messages { read_spef $top_spef }
    foreach partition [expr {$partition_view eq "" ? $partitions : {}}] {
        capture spef_messages { read_spef -path $partition $partition_spef }
        append messages $spef_messages
    }
    puts $messages
    # A SPEF from another netlist is read with warnings alone.
    if {[regexp -line {^.*not found.*$} $messages missing]} {
        error "the parasitics do not fit the netlists: $missing"
    }
    capture annotation { report_parasitic_annotation -report_unannotated }
    set file [open $prefix.annotation.rpt w]
    puts $file $annotation
    close $file
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
        error "report_parasitic_annotation gave no count of unannotated drivers, see $prefix.annotation.rpt"
    }
    if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> unannotated]} {
        error "report_parasitic_annotation gave no count of partially annotated drivers, see $prefix.annotation.rpt"
    }
    # Unused inputs and dangling buffers have no net in the SPEF. Only a driver with loads counts.
    foreach line [lrange [split $annotation \n] 1 $listed] {
        set name [string trim $line]
        set driver [sta::find_pin $name]
        if {$driver eq "NULL"} {
            error "report_parasitic_annotation names $name, which is no pin of the design"
        }
        set net [$driver net]
        if {$net eq "NULL" && [$driver term] ne "NULL"} {
            set net [[$driver term] net]
        }
        if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
            incr unannotated
            puts "UNANNOTATED $name"
        }
    }
}

# Constraints of the top, read on the flat design
# The port budgets count from the mean arrival of the propagated clock (at_mean_arrival),
# so the tree must be declared built before the SDC is read.
# The top's sign-off takes that mean over the top's own registers, since there the
# partitions are views. The clock is held off the partitions while the SDC is read, so
# that the budgets count from the same register here; otherwise the partitions' registers,
# eight times as many as the top's, pull the reference to their own mean.
set partition_clock_pins {}
if {!$ideal_clocks} {
    set ::clock_tree_built 1
    foreach partition $partitions {
        if {$partition_view eq ""} {
            lappend partition_clock_pins {*}[get_pins -of_objects [get_nets $partition/clk]]
        } else {
            lappend partition_clock_pins [get_pins $partition/clk]
        }
    }
    set_disable_timing $partition_clock_pins
}
capture messages { read_sdc constraints/hbm_tag_ctrl.sdc }
puts $messages
if {[regexp -line {^.*not found.*$} $messages missing]} {
    error "constraints/hbm_tag_ctrl.sdc names an object that the flat design lacks: $missing"
}
if {!$ideal_clocks} {
    unset_disable_timing $partition_clock_pins
    set_propagated_clock [all_clocks]
}

# Clock gates in shift mode
# test_mode holds every integrated clock gate's test enable (SE) at 1 in shift mode, and
# OpenSTA then passes no edge through the gate, so the registers behind the gates (9,126
# in each partition) had no clock arrival and went untimed here. The gate's clock arc is
# the same whether the test enable or the enable opens it, so at the gates alone the test
# enable is taken as 0, which leaves the gate timed as in the functional mode; the
# registers behind it then have their clock, and the gate's enable check is timed at the
# shift period besides.
set gate_test_pins {}
if {$mode eq "shift"} {
    foreach inst [sta::network_leaf_instances] {
        if {[string match ICGx* [get_property $inst ref_name]]} {
            lappend gate_test_pins [get_pins [get_full_name $inst]/SE]
        }
    }
    if {[llength $gate_test_pins] == 0} {
        error "shift mode: no integrated clock gate found"
    }
    set_case_analysis 0 $gate_test_pins
}
puts "STEP [llength $gate_test_pins] clock gate test enables taken as 0 in this mode"
set sta_recovery_removal_checks_enabled 1

puts "STEP constraints read at [expr {[clock seconds] - $started}] s"

# Whole design
proc picoseconds {seconds} {
    if {abs($seconds) > 1e10} {
        return INF
    }
    return [format %.1f [expr {$seconds * 1e12}]]
}

set figures {}
foreach delay {max min} check {setup hold} {
    dict set figures $check wns [picoseconds [sta::worst_slack_cmd $delay]]
    dict set figures $check tns [picoseconds [sta::total_negative_slack_cmd $delay]]
}
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $prefix.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical.rpt

puts "STEP whole design reported at [expr {[clock seconds] - $started}] s"

# Paths across each partition's boundary, into it and out of it
# The paths found are reported as they are, to avoid a second search.
set options {-format full_clock_expanded -fields {slew capacitance fanout} -digits 1}
sta::parse_report_path_options flat_timing options full 0
set report [open $prefix.boundary.rpt w]
set boundary {}
foreach partition $partitions {
    # The clock pin is left out: through a view's clock pin run the paths out of it.
    set into [lsearch -all -inline -not -exact [get_pins -filter "direction == input" $partition/*] [get_pins $partition/clk]]
    set out_of [get_pins -filter "direction == output" $partition/*]
    foreach direction {in out} pins [list $into $out_of] {
        foreach delay {max min} check {setup hold} {
            set worst ""
            set ends [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -sort_by_slack]
            foreach end $ends {
                set slack [get_property $end slack]
                if {$worst eq "" || $slack < [lindex $worst 0]} {
                    set worst [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
                }
            }
            if {$worst eq ""} {
                error "no $check path found through the $direction pins of $partition"
            }
            lappend boundary [list $partition $direction $check {*}$worst]
            capture paths { sta::report_path_ends $ends }
            puts $report "$partition, $direction pins, $check\n$paths"
        }
    }
}

close $report

# Worst slack through each boundary pin
# It is read on the leaf pins that the pin's net reaches on the far side: the partition's
# own loads for an input, the top's loads for an output. A view has no inside, so there
# an input's slack is its own check. Comparing this table from the netlists with the one
# from the views shows where the views misjudge the boundary.
proc far_loads {net inside} {
    set loads {}
    set pins [$net pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        set name [get_full_name $pin]
        if {[string match $inside/* $name]} {
            continue
        }
        if {[$pin is_leaf]} {
            if {[get_property $pin direction] eq "input"} {
                lappend loads $pin
            }
        } elseif {[$pin term] ne "NULL"} {
            lappend loads {*}[far_loads [[$pin term] net] $inside]
        }
    }
    $pins finish
    return $loads
}

proc worst_slack_at {pins delay} {
    set worst INF
    foreach pin $pins {
        set slack [get_property $pin slack_$delay]
        if {$slack ne "INF" && ($worst eq "INF" || $slack < $worst)} {
            set worst $slack
        }
    }
    return $worst
}

set table [open $prefix.pins.tsv w]
puts $table "partition\tpin\tdirection\tsetup\thold"
foreach partition $partitions {
    foreach pin [get_pins $partition/*] {
        set name [string range [get_full_name $pin] [string length $partition/] end]
        set direction [get_property $pin direction]
        if {$name eq "clk" || $direction ni {input output}} {
            continue
        }
        if {$direction eq "input"} {
            set loads [expr {$partition_view eq "" ? [far_loads [[$pin term] net] {}] : [list $pin]}]
        } else {
            set loads [far_loads [$pin net] $partition]
        }
        set slacks [lmap delay {max min} { worst_slack_at $loads $delay }]
        puts $table [join [list $partition $name $direction {*}$slacks] \t]
    }
}
close $table
puts "STEP boundary reported at [expr {[clock seconds] - $started}] s"

# Mean clock arrival at each partition's registers against the top's, for the driver
# The budgets count from the top's registers. A partition clocked apart from them moves
# every port path through it by the difference, with the views and flat alike.
# A register that no clock edge reaches in the mode (in shift mode, with the case
# analysis set) has infinite arrivals, which stopped the shift runs with a domain error;
# such pins are counted and printed, left out of the means, and fail the session.
set arrivals {}
set unclocked 0
if {$partition_view eq "" && !$ideal_clocks} {
    foreach pin [all_registers -clock_pins -rise_clock clk -edge_triggered] {
        set group [lindex [split [get_full_name $pin] /] 0]
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]
                || !(abs($early) < 1e6) || !(abs($late) < 1e6)} {
            incr unclocked
            continue
        }
        dict lappend arrivals [expr {$group in $partitions ? $group : "top"}] [expr {($early + $late) / 2}]
    }
}
puts "STEP $unclocked register clock pins with no clock arrival in this mode, left out of the mean arrivals"
set balance {}
dict for {group values} $arrivals {
    dict set balance $group [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Results for the driver
puts [format "RESULT %s %s setup_wns %s setup_tns %s hold_wns %s hold_tns %s unannotated %d" $mode $corner \
    [dict get $figures setup wns] [dict get $figures setup tns] \
    [dict get $figures hold wns] [dict get $figures hold tns] $unannotated]
foreach row $boundary {
    lassign $row partition direction check slack start end
    puts [format "BOUNDARY %s %s %s %s %s %.1f %s %s" $mode $corner $partition $direction $check $slack $start $end]
}
foreach partition [expr {[dict size $balance] ? $partitions : {}}] {
    set apart [expr {[dict get $balance $partition] - [dict get $balance top]}]
    puts [format "BALANCE %s %s %s %.1f" $mode $corner $partition $apart]
}

set failed {}
foreach check {setup hold} {
    set wns [dict get $figures $check wns]
    if {$wns ne "INF" && $wns < 0} {
        lappend failed "$check WNS $wns ps"
    }
}
if {$unannotated > 0} {
    lappend failed "$unannotated drivers without parasitics"
}
# A register that no clock reaches is timed by nothing here.
if {$unclocked > 0} {
    lappend failed "$unclocked register clock pins without a clock arrival"
}
if {[llength $failed]} {
    puts "FAIL flat_timing $mode $corner: [join $failed {, }]"
    exit 1
}
puts "PASS flat_timing $mode $corner"
