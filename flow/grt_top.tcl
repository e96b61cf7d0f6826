source $::env(FLOW_DIR)/corners_top.tcl
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc

set block [ord::get_db_block]

# LAYER ADJUSTMENTS
# With every slice pin on M4, 0.25 left 97 gcell edges over in the west column after 30
# extra iterations; 0.20 cleared them in 12. The vertical layers bind where the error record
# narrows the column's logic to 19 um, beside slice 1. A slice whose west pins crowd into
# the lower third of its edge left 1,291 edges over there at 0.20 (M5 640, M3 319, M7 266),
# so the vertical layers keep less margin. M5 and M7 carry no cell pins at the top.
set_global_routing_layer_adjustment M2-M7 0.20
set_global_routing_layer_adjustment M3 0.10
set_global_routing_layer_adjustment M5 0.05
set_global_routing_layer_adjustment M7 0.05

# TOP LAYER OVER THE SLICES
# The global router blocks its top layer over any macro that is obstructed on the layer
# below, so with M7 on top every slice closed M7 as well as M1 to M6, and a net between
# two channels could only go round through a column or overflow over the slice. The
# router is given M8 with no capacity, which leaves M7 open over the slices and keeps
# signals off M8. The detailed router keeps M2 to M7 (flow/corners_top.tcl).
set_routing_layers -signal M2-M8 -clock $clock_routing_layers
set_global_routing_layer_adjustment M8 1.0

# GLOBAL ROUTE
# Routing stops with an error on any overflow, and the report then lists every congested
# gcell. On the views of slice-rt-7 one repeater chain from the channel under slice 1 to
# the one above it still crossed the west column over capacity after 30 extra iterations
# (98 gcells on M3), and cleared after 35.
file delete $reports/7_grt_congestion.rpt
global_route -congestion_report_file $reports/7_grt_congestion.rpt -congestion_iterations 60 -verbose
estimate_parasitics -global_routing
report_stage 7_grt_routed

# CLOCK CELLS
# The trunk and the trees were balanced on placement, so every cell that drives a clock
# net stays where it is through the repairs.
set clock_cells {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      lappend clock_cells $inst
      break
    }
  }
}
foreach inst $clock_cells {
  $inst setPlacementStatus FIRM
}
puts "grt: [llength $clock_cells] clock cells held in place"

# REPAIR ON ROUTED WIRES
# The margins cover what the detailed route lost against this stage before: 58 ps of
# setup (u_error.request_wdata, behind its clock gate) and 31 ps of hold at SS. Slew
# misses after detailed routing (130 nets) were not seen on the global routes, so those
# are repaired with a 15% margin.
repair_design -slew_margin 15
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/7_grt_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 20 -repair_tns 100 -max_passes 10
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 25
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/7_grt_congestion_timing.rpt
foreach inst $clock_cells {
  $inst setPlacementStatus PLACED
}

check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -global_routing
report_clock_skew -setup
report_clock_skew -hold
report_checks -path_delay max -corner SS -group_path_count 5 -format full -digits 1 > $reports/7_grt_paths.txt
report_checks -path_delay min -corner FF -group_path_count 5 -format full -digits 1 >> $reports/7_grt_paths.txt
report_stage 7_grt

set overflow 0
foreach report [glob -nocomplain $reports/7_grt_congestion*.rpt] {
  incr overflow [regexp -all -line {^violation type} [exec cat $report]]
}
set file [open $reports/7_grt.txt a]
puts $file [format "overflow   %d" $overflow]
close $file

# The database hands on M2 to M7, which the detailed router reads.
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
write_db $out_dir/7_grt.odb.tmp
