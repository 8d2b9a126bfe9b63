# Hold misses that repair_timing leaves
# repair_timing -hold can leave an endpoint short in every round (RSZ-0064): on the
# partition it left u_tracker.entry[1297]/SI, fed from scan_in[0] through its input
# buffer and two wire buffers, at -5.5 ps at the fast corner in two rounds, with 94 ps of
# setup slack at the slow corner. Each endpoint still under the margin gets a delay cell
# in front of its pin, one at a time up to three, as long as the endpoint's setup slack
# stays above the setup margin. Returns the number of cells added.
proc repair_hold_leftovers {round hold_margin setup_margin} {
    set names {}
    foreach path [find_timing_paths -path_delay min -slack_max [expr {$hold_margin - 0.001}] -group_path_count 200] {
        lappend names [get_full_name [get_property $path endpoint]]
    }
    set added 0
    foreach name [lsort -unique $names] {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            puts "hold leftover at port $name is not repaired here"
            continue
        }
        for {set try 0} {$try < 3} {incr try} {
            set hold [get_property $pin slack_min]
            set setup [get_property $pin slack_max]
            if {$hold >= $hold_margin} {
                break
            }
            if {$setup < $setup_margin + 30} {
                puts [format "hold leftover at %s (%.1f ps) keeps its path: setup slack %.1f ps" $name $hold $setup]
                break
            }
            set cell [lindex [get_lib_cells */HB1xp67_ASAP7_75t_R] 0]
            insert_buffer -buffer_cell $cell -load_pins $pin \
                -buffer_name eco${round}_hold_$added -net_name eco${round}_hold_net_$added
            incr added
            puts [format "hold leftover at %s: %.1f ps hold, %.1f ps setup, delay cell eco%d_hold_%d added" \
                      $name $hold $setup $round [expr {$added - 1}]]
        }
    }
    return $added
}
