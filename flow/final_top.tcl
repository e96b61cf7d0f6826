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

# The route stage's patches at the slice pins are special wires of signal nets, which the
# DEF leaves out unless the net is special, and the merged GDS then lost them (1,154 nets
# open at the slice pins). Those nets are special only while the DEF is written.
set patched {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [llength [$net getSWires]] > 0} {
    $net setSpecial
    lappend patched $net
  }
}
write_def $out_dir/9_final.def
foreach net $patched {
  $net clearSpecial
}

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
