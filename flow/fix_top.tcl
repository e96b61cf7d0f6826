source $::env(FLOW_DIR)/corners_top.tcl
source $::env(FLOW_DIR)/eco_route.tcl
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach corner {SS FF} {
  read_spef -corner $corner $::env(SPEF)
}
report_stage 8_fix_before

# INCREMENTAL GLOBAL ROUTE
# The routed database keeps its guides, with the route stage's layer adjustments
# (flow/grt_top.tcl). Only the nets of new cells get new ones, so that the other nets are
# drawn again along the same paths. A new global route of every net took 43 pins that
# read 231 to 277 ps on the ECO's wires to 320 to 442 ps (top-rt-8), and the driver of
# wire2271 went from 58.8 to 138.7 um of wire. With the guides kept, a trial on the same
# ECO database left 10 pins over 320 ps (worst 334.4 ps).
set_global_routing_layer_adjustment M2-M7 0.20
set_global_routing_layer_adjustment M3 0.10
set_global_routing_layer_adjustment M5 0.05
set_global_routing_layer_adjustment M7 0.05
global_route -start_incremental

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

proc centre {pins} {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  set count [llength $pins]
  return [list [expr {$x / $count / $::dbu}] [expr {$y / $count / $::dbu}]]
}

# SETUP
# Cells on paths under 15 ps move to their LVT twin, which keeps every pin shape and so
# every wire. A cell through which hold keeps less than 25 ps, with the shift enable free,
# stays RVT, since the swap speeds its short paths too. Registers, macros and clock cells
# keep their masters.
set db [ord::get_db]
set setup_margin 15.0
set swap_hold_floor 25.0
set lvt_swaps 0
for {set round 1} {$round <= 10} {incr round} {
  # Path ends are freed by the next timing query, so the names are collected first.
  set names {}
  foreach path_end [find_timing_paths -path_delay max -corner SS -slack_max $setup_margin -group_path_count 1000 -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst ne "NULL" && [string match *_ASAP7_75t_R [[$inst getMaster] getName]]
          && ![[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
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
    set clocked 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clocked 1
      }
      if {[$iterm isOutputSignal]} {
        set pin [get_pins $name/[[$iterm getMTerm] getName]]
        set hold [expr {min($hold, [get_property $pin slack_min])}]
      }
    }
    if {$clocked || $hold < $swap_hold_floor} {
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

# CLOCK SLEW
# The pins come from a TT session of their own (flow/fix_clock_slew.tcl). Where a leaf
# net reaches a few registers far from the rest, those registers get a clock buffer of
# their own between them.
set clock_buffers 0
set far {}
set file [open $out_dir/reports/8_fix_clock_pins.txt]
while {[gets $file line] >= 0} {
  set pin [get_pins [lindex $line 0]]
  dict lappend far [[sta::sta_to_db_pin $pin] getNet] $pin
}
close $file
dict for {net pins} $far {
  incr clock_buffers
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $pins -location [centre $pins] \
    -buffer_name fix_clock_$clock_buffers -net_name fix_clock_net_$clock_buffers
  [[sta::sta_to_db_pin [lindex $pins 0]] getNet] setSigType CLOCK
  puts "fix: clock buffer for [llength $pins] pins of [$net getName]"
}

# DATA SLEW
# A driver whose net reaches 318 ps at SS (limit 320) gets a BUFx12f beside it. Slice
# pins are left out: this session reads about 140 slice input nets over 318 ps where
# sign-off finds none over 320. The route along the kept guides still moves such pins by
# up to 31 ps, but a lower bar of 285 ps took 117 buffers, and the route then held 1,724
# violations after four passes.
set slew_buffers 0
set slew_nets {}
foreach pin [get_pins -hierarchical *] {
  set db_pin [sta::sta_to_db_pin $pin]
  if {$db_pin eq "NULL" || [$db_pin getNet] eq "NULL" || [[$db_pin getNet] getSigType] ne "SIGNAL"
      || [[[$db_pin getInst] getMaster] isBlock]} {
    continue
  }
  if {[get_property $pin slew_max] > 318.0} {
    dict set slew_nets [[$db_pin getNet] getName] [$pin net]
  }
}
dict for {name net} $slew_nets {
  set driver [[sta::sta_to_db_net $net] getFirstOutput]
  if {$driver eq "NULL" || $driver eq ""} {
    puts "fix: slew on $name, which a port drives, left"
    continue
  }
  lassign [$driver getAvgXY] found x y
  incr slew_buffers
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -net $net \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name fix_slew_$slew_buffers -net_name fix_slew_net_$slew_buffers
  puts "fix: slew buffer on $name"
}

# HOLD
# Endpoints under 8 ps at FF or SS, with the shift enable free, get a delay cell beside
# their pin. The cell is the slowest of three whose delay at SS still leaves 10 ps of
# setup (an HB1xp67 takes about 70 ps there).
set hold_cells {
  HB1xp67_ASAP7_75t_R 80.0
  BUFx2_ASAP7_75t_R   40.0
  BUFx2_ASAP7_75t_L   30.0
}
set hold_buffers 0
unset_case_analysis [get_ports scan_en]
set ends {}
foreach corner {FF SS} {
  foreach path_end [find_timing_paths -path_delay min -corner $corner -slack_max 8.0 -group_path_count 1000 -endpoint_path_count 1] {
    dict set ends [get_full_name [[$path_end path] pin]] 1
  }
}
foreach name [dict keys $ends] {
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [[[[sta::sta_to_db_pin $pin] getInst] getMaster] getName] eq "qpe_slice"} {
    puts "fix: no hold buffer at $name"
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
  incr hold_buffers
  insert_buffer -buffer_cell $cell -load_pins $pin -location [centre $pin] \
    -buffer_name fix_hold_$hold_buffers -net_name fix_hold_net_$hold_buffers
  puts "fix: $cell at $name"
}
set_case_analysis 0 [get_ports scan_en]
puts [format "fix: %d LVT swaps, %d clock, %d slew and %d hold buffers" $lvt_swaps $clock_buffers $slew_buffers $hold_buffers]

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
# new cells' nets alone, in a trial on the ECO database of top-rt-6, still held 2,062
# violations after its first pass.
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
report_checks -path_delay min -corner FF -group_path_count 5 -format full -digits 1 > $reports/8_fix_paths.txt
report_stage 8_fix
set file [open $reports/8_fix.txt a]
puts $file [format "lvt_swaps  %d" $lvt_swaps]
puts $file [format "clock_buffers %d" $clock_buffers]
puts $file [format "slew_buffers %d" $slew_buffers]
puts $file [format "hold_buffers %d" $hold_buffers]
puts $file [format "violations %d" $violations]
close $file
puts [exec cat $reports/8_fix.txt]
if {$violations > 0} {
  error "fix: $violations routing violations left"
}
