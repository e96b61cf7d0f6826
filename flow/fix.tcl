source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/eco_route.tcl
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
foreach corner {SS FF} {
  read_spef -corner $corner $::env(SPEF)
}
report_stage 8_fix_before

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

# INCREMENTAL GLOBAL ROUTE
# The routed database keeps its guides. Only the nets of new, resized or moved cells get
# new ones, so that the other nets are drawn again along the same paths. With a new
# global route of every net, the route took setup from +16.3 to +8.6 ps and FF hold from
# +6.0 to -10.2 ps. With the guides kept, both stayed where the repair left them.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.10
global_route -start_incremental

# SETUP
# The ECO's full route moves setup by some picoseconds against its own estimate, and this
# stage's route moves it again. Cells on paths under 15 ps move to their LVT twin, which
# keeps every pin shape. A cell through which hold keeps less than 25 ps, with the shift
# enable free, stays RVT, since the swap speeds its short paths too.
set setup_margin 15.0
set swap_hold_floor 25.0
set lvt_swaps 0
for {set round 1} {$round <= 10} {incr round} {
  # Path ends are freed by the next timing query, so the names are collected first.
  set names {}
  foreach path_end [find_timing_paths -path_delay max -corner SS -slack_max $setup_margin -group_path_count 1000 -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst ne "NULL" && [string match *_ASAP7_75t_R [[$inst getMaster] getName]]} {
        dict set names [$inst getName] 1
      }
    }
  }
  unset_case_analysis [get_ports scan_en]
  set swapped 0
  foreach name [dict keys $names] {
    set inst [$block findInst $name]
    set fast [$db findMaster [regsub {_ASAP7_75t_R$} [[$inst getMaster] getName] {_ASAP7_75t_L}]]
    if {$fast eq "NULL"} {
      continue
    }
    set hold 1e9
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set pin [get_pins $name/[[$iterm getMTerm] getName]]
        set hold [expr {min($hold, [get_property $pin slack_min])}]
      }
    }
    if {$hold < $swap_hold_floor} {
      continue
    }
    $inst swapMaster $fast
    incr swapped
  }
  set_case_analysis 0 [get_ports scan_en]
  incr lvt_swaps $swapped
  puts [format "fix: round %d, %d cells to LVT, WNS %.1f ps" $round $swapped [sta::worst_slack -corner SS -max]]
  if {$swapped == 0} {
    break
  }
}

# DATA SLEW
# Sign-off's extraction read four data pins 25 ps over the limit of 320 ps where the ECO's
# own read them under it, so every signal net over 300 ps here gets a BUFx12f beside its
# driver that takes over its loads. Clock nets are the tree's.
set slew_buffers 0
set_max_transition 300 [current_design]
report_check_types -max_slew -violators > $reports/8_fix_slew.rpt
set slew_nets {}
set file [open $reports/8_fix_slew.rpt]
while {[gets $file line] >= 0} {
  if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    puts "fix: slew at port $name left"
    continue
  }
  set db_net [sta::sta_to_db_net [$pin net]]
  if {[$db_net getSigType] ne "SIGNAL"} {
    puts "fix: slew on [$db_net getSigType] pin $name left"
    continue
  }
  dict set slew_nets [$db_net getName] [$pin net]
}
close $file
dict for {name net} $slew_nets {
  set driver [[sta::sta_to_db_net $net] getFirstOutput]
  if {$driver eq "NULL" || $driver eq ""} {
    puts "fix: slew on $name, which a port drives, left"
    continue
  }

  # A buffer behind a tie cell takes its input slew from the tie cell's weak drive: one
  # on a tie-low net of 84 loads reached 620 ps at SS (slice-rt-5).
  if {[string match TIE* [[[$driver getInst] getMaster] getName]]} {
    puts "fix: slew on $name, which a tie cell drives, left"
    continue
  }
  lassign [$driver getAvgXY] found x y
  incr slew_buffers
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -net $net \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name fix_slew_$slew_buffers -net_name fix_slew_net_$slew_buffers
  puts "fix: slew buffer on $name"
}
set_max_transition 320 [current_design]

# HOLD
# Endpoints under 6 ps at FF or SS, with the shift enable free and the shift SDC's input
# hold delay of 0, get a delay cell beside their pin. The cell is the slowest of three
# whose delay at SS still leaves 10 ps of setup, since several misses after the ECO sit on
# paths with only 30 to 40 ps of setup (a context bank's address pin).
set hold_margin 6.0
set hold_cells {
  HB1xp67_ASAP7_75t_R 80.0
  BUFx2_ASAP7_75t_R   40.0
  BUFx2_ASAP7_75t_L   30.0
}
source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival $core_clock] -min 0 [all_inputs -no_clocks]
set hold_buffers 0
unset_case_analysis [get_ports scan_en]
for {set round 1} {$round <= 5} {incr round} {
  set ends {}
  foreach corner {FF SS} {
    foreach path_end [find_timing_paths -path_delay min -corner $corner -slack_max $hold_margin -group_path_count 2000 -endpoint_path_count 1] {
      dict set ends [get_full_name [[$path_end path] pin]] 1
    }
  }
  set added 0
  foreach name [dict keys $ends] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      puts "fix: no hold buffer at output port $name"
      continue
    }
    set setup [get_property $pin slack_max]
    set cell ""
    foreach {candidate needed} $hold_cells {
      if {$setup >= $needed} {
        set cell $candidate
        break
      }
    }
    if {$cell eq ""} {
      puts [format "fix: no hold buffer at %s, its setup slack is %.1f ps" $name $setup]
      continue
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    incr hold_buffers
    incr added
    insert_buffer -buffer_cell $cell -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name fix_hold_$hold_buffers -net_name fix_hold_net_$hold_buffers
    puts "fix: $cell at $name"
  }
  puts [format "fix: round %d, %d hold buffers in all, worst hold %.1f ps at FF and %.1f ps at SS" \
    $round $hold_buffers [sta::worst_slack -corner FF -min] [sta::worst_slack -corner SS -min]]
  if {$added == 0} {
    break
  }
}
report_checks -path_delay min -corner FF -group_path_count 3 -format full -digits 1 > $reports/8_fix_hold_before_route.txt
set_case_analysis 0 [get_ports scan_en]
puts [format "fix: %d LVT swaps, %d slew and %d hold buffers" $lvt_swaps $slew_buffers $hold_buffers]

# LEGALIZATION
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTING
# Every signal net loses its wires and is routed again along its guides. A route of the
# new cells' nets alone (31 nets) stopped on DRT-1231 at the SE pins of untouched flops
# three times in a row, each retry meeting the next one.
set changed {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_connect
global_route -end_incremental -congestion_report_file $reports/8_fix_congestion.rpt
eco_detailed_route $reports/8_fix_drc.rpt
set violations [drt::detailed_route_num_drvs]
puts "fix: [dict size $changed] nets of new cells, every signal net routed again, $violations violations left"
check_antennas -report_file $reports/8_fix_antenna.rpt
write_db $out_dir/8_fix.odb.tmp

# REPORTS
foreach {via ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $via] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/8_fix.spef
foreach corner {SS FF} {
  read_spef -corner $corner $out_dir/8_fix.spef
}
report_checks -path_delay max -corner SS -group_path_count 5 -format full -digits 1 > $reports/8_fix_paths.txt
unset_case_analysis [get_ports scan_en]
report_checks -path_delay min -corner FF -group_path_count 5 -format full -digits 1 >> $reports/8_fix_paths.txt
set_case_analysis 0 [get_ports scan_en]
report_stage 8_fix
set file [open $reports/8_fix.txt a]
puts $file [format "lvt_swaps  %d" $lvt_swaps]
puts $file [format "slew_buffers %d" $slew_buffers]
puts $file [format "hold_buffers %d" $hold_buffers]
puts $file [format "nets_touched %d" [dict size $changed]]
puts $file [format "violations %d" $violations]
close $file
puts [exec cat $reports/8_fix.txt]

if {$violations > 0} {
  error "fix: $violations routing violations left, see $reports/8_fix_drc.rpt"
}
