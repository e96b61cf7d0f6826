source $::env(FLOW_DIR)/corners_top.tcl
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc

if {![grt::have_routes]} {
  error "route: the database holds no global routes"
}

# ENTRY CHECK
# The detailed router starts only from a global route that is close to timing.
set wns_floor -50.0
set tns_floor -500.0
estimate_parasitics -global_routing
set wns [sta::worst_slack -corner SS -max]
set tns [sta::total_negative_slack -corner SS -max]
if {$wns < $wns_floor || $tns < $tns_floor} {
  error "route: setup at global route is $wns ps (TNS $tns ps), below $wns_floor ps or $tns_floor ps"
}

# DETAILED ROUTE
# The layers are those of set_routing_layers, M2 to M7. The slices keep M1 to M6 inside
# their outlines, and M8 and M9 carry the supply mesh.
detailed_route -output_drc $reports/8_route_drc.rpt -droute_end_iter 64 -verbose 1

set violations [drt::detailed_route_num_drvs]
puts "route: $violations violations left by the detailed router"

# ANTENNAS
# The kit's technology LEF has no antenna rules and the cell library no diode, so the
# check can only come back empty. Any violation it does report stops the flow, because
# nothing here could repair it.
set antennas [check_antennas -report_file $reports/8_route_antenna.rpt]
if {$antennas > 0} {
  error "route: $antennas antenna violations and no diode cell to repair them"
}

# The router's patches are lost in extraction, so the database is written first.
write_db $out_dir/8_route.odb.tmp

# REPORTS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/8_route.spef
foreach corner {SS FF} {
  read_spef -corner $corner $out_dir/8_route.spef
}
report_checks -path_delay max -corner SS -group_path_count 5 -format full -digits 1 > $reports/8_route_paths.txt
report_checks -path_delay min -corner FF -group_path_count 5 -format full -digits 1 >> $reports/8_route_paths.txt
report_stage 8_route
set file [open $reports/8_route.txt a]
puts $file [format "violations %d" $violations]
puts $file [format "antennas   %d" $antennas]
close $file
