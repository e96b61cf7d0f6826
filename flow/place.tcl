source $::env(FLOW_DIR)/load.tcl
read_sdc constraints/$design.func.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
estimate_parasitics -placement

# VT START
# Logic restarts from RVT, and timing repair moves a cell to LVT only where its path needs
# it. The kit's LVT and RVT cells share footprints and pins, so the masters swap in place.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_R} rvt_name]} {
    $inst swapMaster [$db findMaster $rvt_name]
    incr swapped
  }
}
puts "vt: $swapped cells moved from LVT to RVT"

# PORT BUFFERS
# Every digital port meets one buffer beside its pin, so the slice's timing views see a
# known load and drive, and the top's wires end on a buffer. The shift enable is freed
# for this, since buffer_ports skips an input under case analysis.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R
set_case_analysis 0 [get_ports scan_en]

# DESIGN REPAIR
# In the slice a 20% slew margin covers the routed wire over the placement estimate:
# without it, a scan flop placed 63 um from its loads routed to 353 ps at SS, over the
# 320 ps limit. The top keeps none. There the margin put 1,721 buffers on 654 long nets,
# some of them in two channels with a slice between, which only M7 can cross, and global
# routing overflowed on M3 over a slice.
set slew_margin [expr {$design eq "qpe_slice" ? 20 : 0}]
estimate_parasitics -placement
repair_design -slew_margin $slew_margin
detailed_placement

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_passes 10
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# REPORTS
estimate_parasitics -placement
set reports $out_dir/reports
report_worst_slack -max > $reports/5_place_slack.txt
report_tns >> $reports/5_place_slack.txt
report_design_area >> $reports/5_place_slack.txt
report_checks -path_delay max -group_path_count 10 -format full -digits 1 > $reports/5_place_paths.txt

# Worst paths in one line each: slack, logic levels, startpoint, endpoint and the module
# (name prefix) of the endpoint.
set summary [open $reports/5_place_worst.txt w]
foreach path_end [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
  set path [$path_end path]
  set levels 0
  foreach pin [$path pins] {
    if {[$pin is_driver] && ![$pin is_top_level_port]} {
      incr levels
    }
  }
  set start [get_full_name [[$path start_path] pin]]
  set end [get_full_name [$path pin]]
  set module [expr {[regexp {^(.*)\.[^.]*$} $end -> prefix] ? $prefix : "(top)"}]
  puts $summary [format "%8.1f %3d  %s -> %s  %s" [sta::time_sta_ui [$path_end slack]] [expr {$levels - 1}] $start $end $module]
}
close $summary

# Cells by threshold voltage, taps and macros apart.
set counts {RVT 0 LVT 0 tap 0 macro 0}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match TAPCELL* $name]} {
    dict incr counts tap
  } elseif {[string match *_ASAP7_75t_R $name]} {
    dict incr counts RVT
  } elseif {[string match *_ASAP7_75t_L $name]} {
    dict incr counts LVT
  } else {
    dict incr counts macro
  }
}
set standard [expr {[dict get $counts RVT] + [dict get $counts LVT]}]
set vt_report [open $reports/5_place_vt.txt w]
dict for {kind count} $counts {
  puts $vt_report [format "%-6s %7d" $kind $count]
}
puts $vt_report [format "rvt_share %.3f" [expr {double([dict get $counts RVT]) / $standard}]]
close $vt_report
foreach file {5_place_slack.txt 5_place_worst.txt 5_place_vt.txt} {
  puts [read [open $reports/$file]]
}
if {[dict get $counts RVT] < $min_rvt_share * $standard} {
  error "place: RVT is under [expr {round(100 * $min_rvt_share)}]% of the standard cells"
}

write_db $out_dir/5_place.odb.tmp
