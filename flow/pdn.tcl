# Power grid
source flow/common.tcl
set level [expr {$design eq "tag_partition" ? "partition" : "top"}]

read_db $stage_dir/2_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source flow/${level}_pdn.tcl

pdngen

# Supply connections
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}
foreach net {VDD VSS} {
    set errors $stage_dir/reports/3_pdn_$net.rpt
    file delete $errors
    check_power_grid -net $net -error_file $errors
    if {[file exists $errors] && [file size $errors] > 0} {
        error "the $net grid has unconnected shapes or instances, see $errors"
    }
}

write_db $stage_dir/3_pdn.odb
