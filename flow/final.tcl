# Final database, extraction and reports
source flow/common.tcl

set ::clock_tree_built 1
read_timing_views
read_db $stage_dir/7_eco.odb

# Database and DEF before extraction, which drops the router's patches
write_db $stage_dir/8_final.odb
write_def $stage_dir/8_final.def
write_verilog $stage_dir/8_final.v
write_verilog -include_pwr_gnd $stage_dir/8_final_pg.v

# Extraction with the platform's rules, which serve both corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/8_final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $stage_dir/8_final.spef
}
# The constraints are read once the parasitics are, as in the ECO stage: the port
# budgets count from the register nearest the mean clock arrival, and the reset's
# feedthrough budget from the mean itself, both measured when the constraints are read.
# Read on the database alone, without wires, the partition's mean read 269 ps against
# sign-off's 408, and the register chosen then read 448 ps on the extracted wires.
read_constraints

# Reports
check_constraints
report_stage 8_final
report_units $report_dir/8_final_units.rpt
report_clock_skew > $report_dir/8_final_skew.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
