source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc

# LAYER ADJUSTMENTS
# At the platform's 0.25 on every layer, the overflow was horizontal, on M4 (156) and M6
# (166), in a column over link bank 1 and its channel at x = 200 to 230 um, with a capacity
# of 6 against a demand of 7 per gcell. The macros leave only those two layers for
# crossing traffic there. M4 and M6 keep a 10% reserve, which gives 20% more capacity.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.10

# CLOCK RULES
# With the tree's double-spacing rule on, the router took the rule off one gated clock
# net of the record pool at a time (GRT-0273) and ran its extra iterations after each,
# over a minute a net. The rules are removed here, and clock nets route at default
# width and spacing.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "grt: non-default rule removed from $cleared clock nets"

# GLOBAL ROUTE
# Routing stops with an error on any overflow, and the report then lists every congested
# gcell.
file delete $reports/7_grt_congestion.rpt
global_route -congestion_report_file $reports/7_grt_congestion.rpt -congestion_iterations 30 -verbose
estimate_parasitics -global_routing
report_stage 7_grt_routed

# CLOCK CELLS
# In the first run the legalization after the repairs moved cells by up to 26.5 um, and two
# leaf clocks of the post queue came 220 ps apart at FF. Every cell that drives a clock net
# is held in place until the repairs are done.
set clock_cells {}
foreach inst [[ord::get_db_block] getInsts] {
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
# Setup is repaired in functional mode and hold with the shift enable free, as after the
# tree, and against shift mode's early input delay of 0. The margins are the tree stage's.
repair_design -slew_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/7_grt_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -max_passes 10
unset_case_analysis [get_ports scan_en]
source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival $core_clock] -min 0 [all_inputs -no_clocks]
repair_timing -hold -hold_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/7_grt_congestion_timing.rpt
set_case_analysis 0 [get_ports scan_en]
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

write_db $out_dir/7_grt.odb.tmp
