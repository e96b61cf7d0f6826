source $::env(FLOW_DIR)/corners_top.tcl
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc

# FILL
# Each Vt has its own implant layer, so each gets its own fillers.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# The DEF feeds the GDS merge. Both are written before extraction, which drops the
# router's patches.
write_db $out_dir/9_final.odb.tmp
write_def $out_dir/9_final.def

# EXTRACTION
foreach {via ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $via] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/9_final.spef
foreach corner {SS FF} {
  read_spef -corner $corner $out_dir/9_final.spef
}

# REPORTS
report_clock_latency -clocks $core_clock
report_clock_skew -setup
report_clock_skew -hold
report_checks -path_delay max -corner SS -group_path_count 5 -format full -digits 1 > $reports/9_final_paths.txt
report_checks -path_delay min -corner FF -group_path_count 5 -format full -digits 1 >> $reports/9_final_paths.txt
report_clocks 9_final
report_stage 9_final
