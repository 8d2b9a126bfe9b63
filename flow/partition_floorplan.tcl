# Partition outline, macros, keep-outs, pins and the top's M6 stripes

# Outline
# The core is sized for 52% utilization (cells, taps and macros), rounded up to 1.08 um
# (4 rows, 20 sites). PARTITION_CORE_UM fixes it once the RTL is frozen.
set utilization 0.52
set core_grid 1.08
set core_margin 1.08
set tap_share 0.01
if {[info exists ::env(PARTITION_CORE_UM)] && $::env(PARTITION_CORE_UM) ne ""} {
    set core_side $::env(PARTITION_CORE_UM)
} else {
    set core_side [grid_ceil [expr {sqrt(($cell_area * (1 + $tap_share) + $macro_area) / $utilization)}] $core_grid]
}
set die_side [expr {$core_side + 2 * $core_margin}]
puts [format "Partition core %.2f um, die %.2f um" $core_side $die_side]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_side $die_side] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_side}] [expr {$core_margin + $core_side}]]
source $platform_dir/openRoad/make_tracks.tcl

# Macros
# The tag banks stand upright either side of a central column that holds the tag
# pipeline, pins facing it (fakeram pins are on the left edge, so the west bank is
# mirrored). The tables stand outboard of the banks, pins facing inwards, because
# the 84 um banks leave no room for them above or below within the core.
set column_width 20.0
set table_gap 10.0
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    if {[llength $found] != 2} {
        error "expected two $master_name instances, found [llength $found]"
    }
    return [lsort $found]
}

proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}

set center_x [expr {$core_margin + $core_side / 2}]
set center_y [expr {$core_margin + $core_side / 2}]
set bank_master [[ord::get_db] findMaster fakeram_256x128]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]
set table_master [[ord::get_db] findMaster fakeregfile_128x64]
set table_width [microns [$table_master getWidth]]
set table_height [microns [$table_master getHeight]]

lassign [macros_of fakeram_256x128] bank_west bank_east
set bank_y [snap [expr {$center_y - $bank_height / 2}] $row_height]
set bank_west_x [snap [expr {$center_x - $column_width / 2 - $bank_width}] $site_width]
set bank_east_x [snap [expr {$center_x + $column_width / 2}] $site_width]
place_macro -macro_name $bank_west -location [list $bank_west_x $bank_y] -orientation MY
place_macro -macro_name $bank_east -location [list $bank_east_x $bank_y] -orientation R0

lassign [macros_of fakeregfile_128x64] table_west table_east
set table_y [snap [expr {$center_y - $table_height / 2}] $row_height]
set table_west_x [snap [expr {$bank_west_x - $table_gap - $table_width}] $site_width]
set table_east_x [snap [expr {$bank_east_x + $bank_width + $table_gap}] $site_width]
place_macro -macro_name $table_west -location [list $table_west_x $table_y] -orientation MY
place_macro -macro_name $table_east -location [list $table_east_x $table_y] -orientation R0

# Table corner pockets
# The rows level with a table's top and bottom halo stop at its side halo, and the
# ring's M5 sides end at its M4 corners, short of the last rails there. Those rails
# were fed from one strap a pitch away, and the static drop peaked in them (0.57% on
# VDD against 0.5%). The rows there are cut over the width of the channel between a
# table's halo and its bank's, which holds one strap.
set pockets {}
foreach table [list $table_west $table_east] {
    set box [[$block findInst $table] getBBox]
    set halo [expr {round(2.0 * $dbu)}]
    set reach [expr {round(($table_gap - 2.0) * $dbu)}]
    foreach {x0 x1} [list [expr {[$box xMin] - $reach}] [expr {[$box xMin] - $halo}] \
                          [expr {[$box xMax] + $halo}] [expr {[$box xMax] + $reach}]] {
        lappend pockets [list $x0 [expr {[$box yMin] - $halo}] $x1 [$box yMin]]
        lappend pockets [list $x0 [$box yMax] $x1 [expr {[$box yMax] + $halo}]]
    }
}
foreach row [$block getRows] {
    set box [$row getBBox]
    set cuts {}
    foreach pocket $pockets {
        lassign $pocket x0 y0 x1 y1
        if {[$box yMin] < $y1 && [$box yMax] > $y0 && [$box xMin] < $x1 && [$box xMax] > $x0} {
            lappend cuts [list $x0 $x1]
        }
    }
    if {$cuts eq ""} {
        continue
    }
    set site [$row getSite]
    set step [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set y [$box yMin]
    set start [$box xMin]
    set segments {}
    foreach cut [lsort -integer -index 0 $cuts] {
        lassign $cut x0 x1
        lappend segments $start [expr {$start + ($x0 - $start) / $step * $step}]
        set start [expr {$start + ($x1 - $start + $step - 1) / $step * $step}]
    }
    lappend segments $start [$box xMax]
    odb::dbRow_destroy $row
    set part 0
    foreach {x0 x1} $segments {
        set sites [expr {($x1 - $x0) / $step}]
        if {$sites > 0} {
            odb::dbRow_create $block ${name}_$part $site $x0 $y $orient HORIZONTAL $sites $step
            incr part
        }
    }
}

# Rows and taps
# Rows stop 2 um short of every macro, which keeps its pin edge clear for routing.
set ::env(TAP_CELL_NAME) $tap_cell
set ::env(MACRO_ROWS_HALO_X) 2.0
set ::env(MACRO_ROWS_HALO_Y) 2.0
source $platform_dir/openRoad/tapcell.tcl

# Pins
source flow/partition_pins.tcl

# Stripes of M6 for the top
# One third of the M6 tracks is left to the top as a 1.9 um stripe in every 5.4 um strap
# pitch, midway between the partition's own M6 straps (offset 0.513 um, see the grid
# script). A stripe of exactly a third (1.8 um) left 32.0% of the tracks whole, since a
# track at its edge is only partly inside it; 1.9 um leaves a full third. The obstructions keep the partition's router out, and the abstract leaves
# them free.
set strap_pitch 5.4
set stripe_height 1.9
set stripe_offset 2.599
set m6 [[ord::get_db_tech] findLayer M6]
set die_x_max [[$block getDieArea] xMax]
for {set y [expr {$core_margin + $stripe_offset}]} {$y + $stripe_height <= $core_margin + $core_side} {set y [expr {$y + $strap_pitch}]} {
    odb::dbObstruction_create $block $m6 0 [expr {round($y * $dbu)}] $die_x_max [expr {round(($y + $stripe_height) * $dbu)}]
}
