source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc

if {![grt::have_routes]} {
  error "route: the database holds no global routes"
}

# ENTRY CHECK
# The detailed router is the longest step, so it starts only from a global route that is
# close to timing. The floors let the first pass through with its few clock-gate enable
# misses, which come from the tree and which routing can't change, and with the reset
# input's fanout of over a thousand registers a few tens of ps short, which the ECO stage
# repairs on extracted wires. A wider miss stops here.
set wns_floor -150.0
set tns_floor -3000.0
estimate_parasitics -global_routing
set wns [sta::worst_slack -corner SS -max]
set tns [sta::total_negative_slack -corner SS -max]
if {$wns < $wns_floor || $tns < $tns_floor} {
  error "route: setup at global route is $wns ps (TNS $tns ps), below $wns_floor ps or $tns_floor ps"
}

# DETAILED ROUTE
detailed_route -output_drc $reports/8_route_drc.rpt \
  -droute_end_iter 64 -verbose 1

set violations [drt::detailed_route_num_drvs]
puts "route: $violations violations left by the detailed router"

# ANTENNAS
# The kit's technology LEF carries no antenna rules and its library no diode, so this
# count is expected to be zero and nothing is repaired.
check_antennas -report_file $reports/8_route_antenna.rpt

# The router's patches are lost in extraction, so the database is written first.
write_db $out_dir/8_route.odb.tmp

# REPORTS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/8_route.spef
foreach corner {SS FF} {
  read_spef -corner $corner $out_dir/8_route.spef
}
report_stage 8_route
set file [open $reports/8_route.txt a]
puts $file [format "violations %d" $violations]
close $file
