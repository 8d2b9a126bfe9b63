# Abstract of a level: LEF and one Liberty view per corner
# The partition's views serve the top's flow, and both levels' go into the hand-off.
# Run with ABSTRACT_CORNER set, this script writes the timing view of that corner alone.
source flow/common.tcl
set abstract_source $::env(ABSTRACT_SOURCE)

# The views go beside the database unless VIEW_DIR names a folder of their own, as for
# the partition's early views from its clock tree stage
set view_dir $stage_dir
if {[info exists ::env(VIEW_DIR)]} {
    set view_dir $::env(VIEW_DIR)
    file mkdir $view_dir/logs
}

# Slews at which the views are characterized (ps)
# write_timing_model times every input from an ideal edge and writes scalar checks, so
# a slow edge that the top drives into the partition went unseen. The checks are
# therefore tabled over the clock and data slews, and the clock and input arcs over the
# slew at their input, up to twice the kit's 320 ps limit.
set view_slews {5 40 80 160 320 640}

# Slew under the view's clock tree arcs, near what the top's tree gives the partitions,
# and one of those above
set view_clock_slew 40

if {![info exists ::env(ABSTRACT_CORNER)]} {
    read_db $stage_dir/$abstract_source.odb
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    if {$design ne "tag_partition"} {
        write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef.partial
    } else {
        # Routing obstructions as the top will see them
        # The bloated abstract blocks every layer that the partition uses. Its M6 obstruction
        # is then cut into bands between the stripes left to the top, so that the top's
        # router sees those stripes free.
        set m6 [[ord::get_db_tech] findLayer M6]
        set stripes {}
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            if {[$box getTechLayer] eq $m6} {
                lappend stripes [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
            }
        }
        if {[llength $stripes] == 0} {
            error "no M6 stripes found in the partition floorplan"
        }
        set stripes [lsort -real -index 0 $stripes]
        write_abstract_lef -bloat_occupied_layers $view_dir/${design}_bloated.lef

        set die [$block getDieArea]
        set width [expr {[$die xMax] / double($dbu)}]
        set height [expr {[$die yMax] / double($dbu)}]
        set bands {}
        set y 0.0
        foreach stripe $stripes {
            lassign $stripe low high
            lappend bands [format "     RECT  0 %.3f %.3f %.3f ;" $y $width $low]
            set y $high
        }
        lappend bands [format "     RECT  0 %.3f %.3f %.3f ;" $y $width $height]

        set file [open $view_dir/${design}_bloated.lef]
        set text [read $file]
        close $file
        set whole_m6 "    LAYER M6 ;\n     RECT  0 0 \[0-9.\]+ \[0-9.\]+ ;"
        if {![regsub $whole_m6 $text "    LAYER M6 ;\n[join $bands \n]" text]} {
            error "the bloated abstract has no whole-block M6 obstruction to cut"
        }
        set file [open $view_dir/$design.lef.partial w]
        puts -nonewline $file $text
        close $file
    }

    # Timing views, one corner per session, the three side by side
    # With several corners loaded, the fast view would get the slow clock-to-output.
    set sessions {}
    foreach corner {slow typical fast} {
        lappend sessions "ABSTRACT_CORNER=$corner openroad -exit -no_init -log $view_dir/logs/abstract_$corner.log flow/abstract.tcl & pids=\"\$pids \$!\""
    }
    exec sh -c "pids=''; [join $sessions {; }]; status=0; for pid in \$pids; do wait \$pid || status=1; done; exit \$status"

    # A placed partition has no clock tree, and its unbuffered clock net (and the clock
    # gates driving whole register banks) would give the model an insertion delay that no
    # tree will have. The views from placement are zeroed there, so the top sees the
    # partition's registers clocked ideally, as its own are until the trees are built.
    # Views from the clock tree stage on keep the tree's insertion delay. The clock pin's
    # load is that of every register pin on the one net, 1.8 pF, which made the top's
    # tree builder hang 961 delay buffers in front of its own registers; it is set to
    # 14 fF, what the first pass's routed partition showed at its tree's root.
    foreach corner [expr {$abstract_source eq "4_place" ? {slow typical fast} : {}}] {
        set path $view_dir/${design}_$corner.lib
        set file [open $path]
        set text [read $file]
        close $file
        set pattern {(timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[0-9.]+("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[0-9.]+}
        if {[regsub -all $pattern $text {\10.0\20.0} text] != 2} {
            error "expected two clock tree arcs in $path"
        }
        if {[regsub {(pin\("clk"\) \{\s*direction : input;\s*clock : true;\s*capacitance : )[0-9.]+} $text {\1 14.0} text] != 1} {
            error "no clock pin capacitance in $path"
        }
        set file [open $path w]
        puts -nonewline $file $text
        close $file
    }

    # The LEF is what make looks for, so it is put in place once every view is written
    file rename -force $view_dir/$design.lef.partial $view_dir/$design.lef
    exit
}

# Timing view of one corner
set corner $::env(ABSTRACT_CORNER)
set kit_corner [dict get {slow SS typical TT fast FF} $corner]
foreach lib [concat [corner_libs $kit_corner] $macro_libs] {
    read_liberty $lib
}
if {$design ne "tag_partition"} {
    read_lef $::env(PARTITION_DIR)/tag_partition.lef
    read_liberty $::env(PARTITION_DIR)/tag_partition_$corner.lib
}
read_db $stage_dir/$abstract_source.odb
set ::env(SDC_MODE) flow
set ::env(SDC_VIEWS) 1
if {$abstract_source ne "4_place"} {
    set ::clock_tree_built 1
}
read_sdc constraints/$design.sdc
if {$abstract_source eq "8_final"} {
    read_spef $stage_dir/8_final.spef
} else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
}
set view $view_dir/${design}_$corner.lib

# One table of a Liberty view: the lines of its values and of its axes, by key
# The key is pin, related pin, timing type and table name.
proc read_view_tables {path} {
    set file [open $path]
    set tables {}
    set pin ""
    set related ""
    set type ""
    set key ""
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*pin\("(.+)"\) \{} $line -> pin]} {
            set related ""
        } elseif {[regexp {^\s*related_pin : "(.+)";} $line -> related]} {
        } elseif {[regexp {^\s*timing_type : (\S+);} $line -> type]} {
        } elseif {[regexp {^\s*(\w+)\((\w+)\) \{$} $line -> table template]} {
            set key [list $pin $related $type $table]
            dict set tables $key template $template
        } elseif {$key ne "" && [regexp {^\s*(index_1|values)\("(.*)"\);} $line -> field numbers]} {
            dict set tables $key $field $numbers
        } elseif {[regexp {^\s*\}} $line]} {
            set key ""
        }
    }
    close $file
    return $tables
}

# Views of several clocks
# The characterization below launches every input from one clock. The top's hand-off
# view, with three, keeps write_timing_model's checks: derate-free and at ideal slews.
if {[llength [all_clocks]] != 1} {
    write_timing_model -library_name ${design}_$corner -cell_name $design $view
    puts "view $view: [llength [all_clocks]] clocks, checks as write_timing_model gives them"
    # The session writes this one view, and a script's top level can't return.
    exit
}

# Clock and input arcs at each slew
# The clock tree arcs serve the top's tree as a mean insertion, so they are taken at one
# slew. write_timing_model sets the SDC's derates aside; the top derates these arcs itself.
set clock [lindex [all_clocks] 0]
set clock_ports [get_ports [lmap pin [get_property $clock sources] { get_full_name $pin }]]
if {[llength $clock_ports] != 1} {
    error "clock [get_name $clock] enters on [llength $clock_ports] ports, and the view's checks assume one"
}
set data_inputs [lsearch -all -inline -not -exact [all_inputs] $clock_ports]
set arcs {}
foreach slew $view_slews {
    set_input_transition $slew [all_inputs]
    write_timing_model -library_name ${design}_$corner -cell_name $design $view.$slew
    dict set arcs $slew [read_view_tables $view.$slew]
}

# Setup and hold at each clock and data slew, with the SDC's derates
# With the clock's uncertainty taken out, an input's check is read from its required
# time, its slack plus or minus its arrival: the period less the setup required time,
# and the hold required time. That does not depend on the input's own delay, so the
# SDC's budgets stay, and an input without one (the scan enable) is launched at the
# clock's edge. Paths to the outputs belong to the input arcs.
set period [get_property $clock period]
set_clock_uncertainty -setup 0 $clock
set_clock_uncertainty -hold 0 $clock
set_false_path -to [all_outputs]
set data_pins [lmap port $data_inputs { sta::get_port_pin_error port $port }]
foreach port $data_inputs pin $data_pins {
    set unclocked [expr {[get_property $pin slack_max_rise] eq "INF" && [get_property $pin slack_min_rise] eq "INF"}]
    if {$unclocked && [get_property $pin arrival_min_rise] == 0} {
        set_input_delay 0 -clock $clock $port
    }
}
set checks {}
foreach clock_slew $view_slews {
    set_input_transition $clock_slew $clock_ports
    foreach data_slew $view_slews {
        set_input_transition $data_slew $data_inputs
        foreach pin $data_pins {
            set name [get_full_name $pin]
            foreach rf {rise fall} {
                set setup [get_property $pin slack_max_$rf]
                set hold [get_property $pin slack_min_$rf]
                if {$setup ne "INF"} {
                    set required [expr {$setup + [get_property $pin arrival_max_$rf]}]
                    dict lappend checks [list $name setup_rising $rf] [format %.5f [expr {$period - $required}]]
                }
                if {$hold ne "INF"} {
                    set required [expr {[get_property $pin arrival_min_$rf] - $hold}]
                    dict lappend checks [list $name hold_rising $rf] [format %.5f $required]
                }
            }
        }
    }
}

# Clock-to-output arcs of the fast view from the shortest paths
# write_timing_model writes the slowest path from the clock to each output, and the top
# times hold on that arc too: out of the first pass's partitions it read hold up to 63 ps
# kinder than flat timing at FF. The fast view, on which the top's hold is judged, takes
# the shortest paths instead, derate-free as write_timing_model leaves its arcs.
set shortest {}
# Each output's load axis, from its clock-to-output tables: write_timing_model takes it
# from the output's driver, so outputs behind different cells have different axes (the
# ECO of the closure run sized one output's driver up, and its axis doubled).
set pin_axes {}
if {$corner eq "fast"} {
    dict for {key table} [dict get $arcs $view_clock_slew] {
        if {[lindex $key 2] eq "rising_edge"} {
            set axis [regsub -all {\s} [dict get $table index_1] ""]
            set pin [lindex $key 0]
            if {[dict exists $pin_axes $pin] && [dict get $pin_axes $pin] ne $axis} {
                error "$view: the clock-to-output arcs of $pin have two load axes, and one is expected"
            }
            dict set pin_axes $pin $axis
        }
    }
    if {[dict size $pin_axes] == 0} {
        error "$view: no clock-to-output arc to take the shortest paths for"
    }
    set axes {}
    dict for {pin axis} $pin_axes {
        dict lappend axes $axis $pin
    }
    unset_path_exceptions -to [all_outputs]
    set_false_path -from $data_inputs
    foreach side {-early -late} {
        set_timing_derate $side 1.0 -cell_delay
        set_timing_derate $side 1.0 -net_delay
        foreach name $macro_names {
            set cells [get_lib_cells -quiet */$name]
            if {[llength $cells] > 0} {
                set_timing_derate $side 1.0 -cell_delay $cells
            }
        }
    }
    set output_ports {}
    foreach port [all_outputs] {
        dict set output_ports [get_full_name $port] $port
    }
    foreach clock_slew $view_slews {
        set_input_transition $clock_slew $clock_ports
        dict for {axis names} $axes {
            set ports {}
            foreach name $names {
                if {![dict exists $output_ports $name]} {
                    error "$view: the clock-to-output arc of $name names no output port"
                }
                lappend ports [dict get $output_ports $name]
            }
            foreach load [split $axis ,] {
                set_load $load $ports
                foreach name $names port $ports {
                    set pin [sta::get_port_pin_error port $port]
                    foreach rf {rise fall} {
                        dict lappend shortest [list $name cell_$rf] [get_property $pin arrival_min_$rf]
                        dict lappend shortest [list $name ${rf}_transition] [get_property $pin slew_min_$rf]
                    }
                }
            }
        }
    }
}

# The view from its parts
# The view at the clock tree arcs' slew gives the ports and those arcs. Its clock and input
# arcs become tables over the input slew and the load, and its checks tables over the
# clock and data slews.
set slew_axis [join [lmap slew $view_slews { format %.5f $slew }] ", "]
set count [llength $view_slews]
set input [open $view.$view_clock_slew]
set output [open $view w]
set pin ""
set related ""
set type ""
set templates {}
set replaced {}
while {[gets $input line] >= 0} {
    if {[regexp {^  cell \(} $line]} {
        foreach {name loads} $templates {
            puts $output "  lu_table_template(${name}_slew) {"
            puts $output "    variable_1 : input_net_transition;"
            puts $output "    variable_2 : total_output_net_capacitance;"
            puts $output "    index_1(\"$slew_axis\");"
            puts $output "    index_2(\"$loads\");"
            puts $output "  }"
        }
        puts $output "  lu_table_template(check_slews) {"
        puts $output "    variable_1 : related_pin_transition;"
        puts $output "    variable_2 : constrained_pin_transition;"
        puts $output "    index_1(\"$slew_axis\");"
        puts $output "    index_2(\"$slew_axis\");"
        puts $output "  }\n"
        puts $output $line
        continue
    }
    if {[regexp {^\s*lu_table_template\((\w+)\) \{} $line -> template]} {
        puts $output $line
        while {[gets $input line] >= 0} {
            puts $output $line
            if {[regexp {index_1\("(.*)"\);} $line -> loads]} {
                lappend templates $template $loads
            }
            if {[regexp {^\s*\}} $line]} {
                break
            }
        }
        continue
    }
    if {[regexp {^\s*pin\("(.+)"\) \{} $line -> pin]} {
        set related ""
    }
    regexp {^\s*related_pin : "(.+)";} $line -> related
    regexp {^\s*timing_type : (\S+);} $line -> type
    if {![regexp {^(\s*)(\w+)\((\w+)\) \{$} $line -> indent table template]
            || $type in {min_clock_tree_path max_clock_tree_path}} {
        puts $output $line
        continue
    }
    # The table's own lines are replaced
    while {[gets $input skipped] >= 0 && ![regexp {^\s*\}} $skipped]} {}
    if {$type in {setup_rising hold_rising}} {
        set rf [dict get {rise_constraint rise fall_constraint fall} $table]
        set key [list $pin $type $rf]
        if {![dict exists $checks $key]} {
            error "$view: write_timing_model gives $pin a $type check that the characterization does not find"
        }
        set values [dict get $checks $key]
        if {[llength $values] != $count * $count} {
            error "$view: the $type check of $pin ($rf) is missing at some slews"
        }
        dict set replaced $key 1
        puts $output "$indent$table\(check_slews) \{"
        set rows {}
        for {set row 0} {$row < $count} {incr row} {
            lappend rows "\"[join [lrange $values [expr {$row * $count}] [expr {$row * $count + $count - 1}]] ", "]\""
        }
        puts $output "$indent  values([join $rows ", \\\n$indent    "]);"
        puts $output "$indent\}"
    } elseif {$type eq "rising_edge" && [dict size $shortest] > 0} {
        set values [dict get $shortest [list $pin $table]]
        set load_count [llength [split [dict get $pin_axes $pin] ,]]
        if {"INF" in $values || [llength $values] != $count * $load_count} {
            error "$view: no shortest path from the clock to $pin at some slews and loads"
        }
        set rows {}
        for {set row 0} {$row < $count} {incr row} {
            set cells [lrange $values [expr {$row * $load_count}] [expr {$row * $load_count + $load_count - 1}]]
            lappend rows "\"[join [lmap value $cells { format %.5f $value }] ", "]\""
        }
        puts $output "$indent$table\(${template}_slew) \{"
        puts $output "$indent  index_1(\"$slew_axis\");"
        puts $output "$indent  index_2(\"[join [split [dict get $pin_axes $pin] ,] ", "]\");"
        puts $output "$indent  values([join $rows ", \\\n$indent    "]);"
        puts $output "$indent\}"
    } elseif {$type in {rising_edge combinational}} {
        set key [list $pin $related $type $table]
        set rows {}
        foreach slew $view_slews {
            if {![dict exists $arcs $slew $key values]} {
                error "$view: the view at $slew ps has no $table for $pin from $related"
            }
            lappend rows "\"[dict get $arcs $slew $key values]\""
        }
        puts $output "$indent$table\(${template}_slew) \{"
        # A table's own load axis overrides its template's, as write_timing_model
        # gives it, so it is written out with the slew axis.
        if {[dict exists $arcs $view_clock_slew $key index_1]} {
            puts $output "$indent  index_1(\"$slew_axis\");"
            puts $output "$indent  index_2(\"[dict get $arcs $view_clock_slew $key index_1]\");"
        }
        puts $output "$indent  values([join $rows ", \\\n$indent    "]);"
        puts $output "$indent\}"
    } else {
        error "$view: no rule for the $table table of $pin ($type)"
    }
}
close $input
close $output

# Every check found must have gone into the view
set missing [lmap key [dict keys $checks] { if {[dict exists $replaced $key]} continue; set key }]
if {[llength $missing] > 0} {
    error "$view: [llength $missing] checks found by characterization are not in write_timing_model's view, first [lindex $missing 0]"
}
foreach slew $view_slews {
    file delete $view.$slew
}
puts "view $view: [dict size $replaced] checks and the clock and input arcs tabled over slews of $view_slews ps"
