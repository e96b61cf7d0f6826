source $::env(FLOW_DIR)/corners_top.tcl
source $::env(FLOW_DIR)/eco_route.tcl
source $::env(FLOW_DIR)/balance_top.tcl

# Port budgets are taken once the columns are balanced (below). An input delay with a
# reference pin can't be replaced in OpenSTA, so this first reading leaves them on the
# ideal clock, and the clocks are propagated here.
set ::clock_tree_built 0
read_sdc constraints/$design.func.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# EXTRACTED PARASITICS
# The SPEF comes from a session of its own, since extraction drops the router's patches
# from the database that this stage writes.
foreach corner {SS FF} {
  read_spef -corner $corner $::env(SPEF)
}
report_clocks 8_eco_before
report_stage 8_eco_before

# STARTING POINT
# Every cell's master and place, so that only the nets of new, resized or moved cells
# are routed again.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# COLUMN BALANCE
# The earlier column is delayed at its branch buffer to meet the other on extracted wires.
# The groups inside a column and the slice legs are left as the tree stage set them,
# because repeating their balance on this database cost setup and hold at the slices.
set balance_estimate {}

# The global route stage balanced the columns already. A delay cell here costs a new
# route of the whole die, so only a gap of more than 30 ps over both corners is closed.
set balance_tolerance 30.0
foreach side {west east} root {clock_west clock_east_root} {
  set sinks [tree_sinks [branch_net $root]]
  set column($side) [clock_pins [concat [dict get $sinks ungated] {*}[dict values [dict get $sinks gates]] [dict get $sinks early]]]
}
if {[gap $column(west) $column(east)] > 0} {
  settle [list [list "west column" [[$block findInst clock_west] findITerm A] [list gap $column(west) $column(east)]]]
} else {
  settle [list [list "east column" [[$block findInst clock_east] findITerm A] [list gap $column(east) $column(west)]]]
}
report_clocks 8_eco_balanced

# CONSTRAINTS AFTER THE BALANCE
# The budgets count from the register nearest the mean arrival, which the balance moved.
# Read before it, they left the lane credit inputs 56 ps short of the final stage's
# reading (top-rt-6).
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc

# SURPLUS HOLD BUFFERS
# The tree stage's hold buffers were sized against the columns as estimated. Once the
# balance moves a column on extracted wires, a path into the later column can carry hold
# buffers that it no longer needs and miss setup (the credit inputs behind 16 of them).
# On a path that misses setup, one such buffer at a time is taken out where hold through
# it, with the shift enable free, keeps 45 ps at both corners before losing the buffer's
# delay (a BUFx2 takes 11 ps at FF and 26 ps at SS on the early side).
set surplus_margin 10.0
set surplus_floor 45.0
set surplus_removed 0
unset_case_analysis [get_ports scan_en]
for {set round 1} {$round <= 20} {incr round} {
  # Path ends are freed by the next timing query, so the names are collected first.
  set paths {}
  foreach path_end [find_timing_paths -path_delay max -corner SS -slack_max $surplus_margin -group_path_count 200 -endpoint_path_count 1] {
    set names {}
    foreach pin [[$path_end path] pins] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst ne "NULL" && [regexp {^(hold\d+|eco_hold_\d+|fix_hold_\d+)$} [$inst getName]]} {
        lappend names [$inst getName]
      }
    }
    lappend paths $names
  }
  set chosen {}
  foreach names $paths {
    foreach name $names {
      if {[dict exists $chosen $name]} {
        break
      }
      set inst [$block findInst $name]
      set input_net [[$inst findITerm A] getNet]
      set output_net [[$inst findITerm Y] getNet]
      if {[llength [$input_net getBTerms]] || [llength [$output_net getBTerms]]} {
        continue
      }
      if {[get_property [get_pins $name/Y] slack_min] >= $surplus_floor} {
        dict set chosen $name 1
        break
      }
    }
  }
  if {![dict size $chosen]} {
    break
  }
  foreach name [dict keys $chosen] {
    if {[$block findInst $name] eq "NULL"} {
      error "eco: hold buffer $name not found"
    }
    remove_buffers [get_cells $name]
    incr surplus_removed
  }
  puts [format "eco: round %d, %d surplus hold buffers removed in all, WNS %.1f ps, hold %.1f ps at FF" \
    $round $surplus_removed [sta::worst_slack -corner SS -max] [sta::worst_slack -corner FF -min]]
}
set_case_analysis 0 [get_ports scan_en]

# SLEW
# A data driver whose routed net misses the slew limit at SS gets a BUFx12f beside it
# that takes over its loads. A BUFx4 there still reached 430 ps at SS on the longest
# nets. Clock pins are left to the tree.
set slew_cell BUFx12f_ASAP7_75t_R
set slew_buffers 0
report_check_types -max_slew -violators > $reports/8_eco_slew.rpt
set slew_nets {}
set file [open $reports/8_eco_slew.rpt]
while {[gets $file line] >= 0} {
  if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    puts "eco: slew at port $name left"
    continue
  }
  set db_net [sta::sta_to_db_net [$pin net]]
  if {[$db_net getSigType] eq "CLOCK"} {
    puts "eco: slew on clock pin $name left"
    continue
  }
  dict set slew_nets [$db_net getName] [$pin net]
}
close $file
dict for {name net} $slew_nets {
  set driver [[sta::sta_to_db_net $net] getFirstOutput]
  if {$driver eq "NULL" || $driver eq ""} {
    puts "eco: slew on $name, which a port drives, left"
    continue
  }
  lassign [$driver getAvgXY] found x y
  incr slew_buffers
  insert_buffer -buffer_cell $slew_cell -net $net \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name eco_slew_$slew_buffers -net_name eco_slew_net_$slew_buffers
}
puts "eco: $slew_buffers slew buffers"

# SETUP
# The resizer's own setup and hold moves crash on a routed database read from disk
# (signal 11 in grt::GlobalRouter::addDirtyNet from VTSwapSpeedMove), so the moves are
# made here. Paths are repaired to 10 ps because the touched nets are routed again.
set setup_margin 10.0

# Registers, macros and clock cells keep their masters.
proc movable {inst} {
  if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

proc failing_cells {margin} {
  set found {}
  foreach path_end [find_timing_paths -path_delay max -corner SS -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[movable $inst]} {
        dict set found [$inst getName] $inst
      }
    }
  }
  return [dict values $found]
}

# RVT cells move to their LVT twin, which has the same footprint, so no wire changes.
set lvt_swaps 0
for {set round 1} {$round <= 10} {incr round} {
  set swapped 0
  foreach inst [failing_cells $setup_margin] {
    if {[regsub {_ASAP7_75t_R$} [[$inst getMaster] getName] {_ASAP7_75t_L} fast_name]} {
      set fast [$db findMaster $fast_name]
      if {$fast ne "NULL"} {
        $inst swapMaster $fast
        incr swapped
      }
    }
  }
  incr lvt_swaps $swapped
  puts [format "eco: round %d, %d cells to LVT, WNS %.1f ps" $round $swapped [sta::worst_slack -corner SS -max]]
  if {$swapped == 0} {
    break
  }
}

# Buffers and inverters still on failing paths step up one drive strength a round.
proc stronger {name} {
  set ladders {
    {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx16f}
    {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
  }
  if {![regexp {^(\w+?)_(ASAP7_75t_[LR])$} $name -> base vt]} {
    return ""
  }
  foreach ladder $ladders {
    set index [lsearch -exact $ladder $base]
    if {$index >= 0 && $index < [llength $ladder] - 1} {
      return "[lindex $ladder [expr {$index + 1}]]_$vt"
    }
  }
  return ""
}

# Upsizing changes the footprint and so the wires, so it serves paths that still fail.
set upsized 0
for {set round 1} {$round <= 4} {incr round} {
  set sized 0
  foreach inst [failing_cells 0.0] {
    set bigger [stronger [[$inst getMaster] getName]]
    if {$bigger ne ""} {
      $inst swapMaster [$db findMaster $bigger]
      incr sized
    }
  }
  incr upsized $sized
  puts [format "eco: round %d, %d buffers upsized, WNS %.1f ps" $round $sized [sta::worst_slack -corner SS -max]]
  if {$sized == 0} {
    break
  }
}

# HOLD
# Hold is repaired with the shift enable free, so that shift paths are covered too. The
# functional SDC already gives every input a minimum delay of 0. The global route stage
# keeps 25 ps of hold, so an endpoint gets an HB1xp67 beside its pin only under 5 ps,
# and only where setup keeps at least 30 ps.
set hold_margin 5.0
set hold_cell HB1xp67_ASAP7_75t_R
set hold_buffers 0
unset_case_analysis [get_ports scan_en]
for {set round 1} {$round <= 4} {incr round} {
  set ends {}
  foreach corner {FF SS} {
    foreach path_end [find_timing_paths -path_delay min -corner $corner -slack_max $hold_margin -group_path_count 5000 -endpoint_path_count 1] {
      dict set ends [get_full_name [[$path_end path] pin]] 1
    }
  }
  set added 0
  foreach name [dict keys $ends] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      puts "eco: no hold buffer at output port $name"
      continue
    }
    if {[get_property $pin slack_max] < 30.0} {
      puts "eco: no hold buffer at $name, its setup slack is under 30 ps"
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    incr hold_buffers
    incr added
    set net [$iterm getNet]
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]

    # A slice pin that is its net's only load gets its buffer on the driver's side, so
    # that the pin keeps its net. A buffer placed in front of a slice pin took the pin to a
    # new net, and its route ended short of the pin.
    if {[[[$iterm getInst] getMaster] isBlock] && [llength [$net getITerms]] == 2 && ![llength [$net getBTerms]]} {
      insert_buffer -buffer_cell $hold_cell -net [$pin net] \
        -location $location -buffer_name eco_hold_$hold_buffers -net_name eco_hold_net_$hold_buffers
    } else {
      insert_buffer -buffer_cell $hold_cell -load_pins $pin -location $location \
        -buffer_name eco_hold_$hold_buffers -net_name eco_hold_net_$hold_buffers
    }
  }
  puts [format "eco: round %d, %d hold buffers in all, worst hold %.1f ps at FF and %.1f ps at SS" \
    $round $hold_buffers [sta::worst_slack -corner FF -min] [sta::worst_slack -corner SS -min]]
  if {$added == 0} {
    break
  }
}
set_case_analysis 0 [get_ports scan_en]
puts [format "eco: WNS %.1f ps before routing" [sta::worst_slack -corner SS -max]]

# LEGALIZATION
# Cells that were there before, with the same footprint, stay where they are while the
# new and resized ones are legalized.
proc footprint {master} {
  return [regsub {_ASAP7_75t_[LR]$} $master {}]
}

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
      && [footprint [lindex [dict get $before $name] 0]] eq [footprint [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# A swap between Vt twins keeps every pin shape, so it needs no new wire.
set changed {}
set touched_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [footprint [[$inst getMaster] getName]] {*}[$inst getLocation]]
  if {[dict exists $before $name]} {
    set was [dict get $before $name]
    if {[lreplace $was 0 0 [footprint [lindex $was 0]]] eq $now} {
      continue
    }
  }
  incr touched_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
puts "eco: $touched_cells new or changed cells, [dict size $changed] nets touched"

# ROUTING
# Every signal net loses its wires and is routed again from the guides of a full global
# route, as in the slice's ECO. Routing only the touched nets stopped on DRT-1231 in the
# middle of the detailed route of top-rt-6 (u_doorbell.u_read.g_skid[0].data[19]/SE),
# although pin access found every pin before it, and each retry met the next such pin.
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
# The vertical layers keep the route stage's smaller margins (flow/grt_top.tcl).
set_global_routing_layer_adjustment M2-M7 0.20
set_global_routing_layer_adjustment M3 0.10
set_global_routing_layer_adjustment M5 0.05
set_global_routing_layer_adjustment M7 0.05
top_global_route_layers
global_route -congestion_report_file $reports/8_eco_congestion.rpt -congestion_iterations 60
top_detailed_route_layers
eco_detailed_route $reports/8_eco_drc.rpt
set violations [drt::detailed_route_num_drvs]
puts "eco: $violations violations left by the detailed router"

# ANTENNAS
# The kit has no antenna rules and no diode, so any violation stops the stage.
set antennas [check_antennas -report_file $reports/8_eco_antenna.rpt]
if {$antennas > 0} {
  error "eco: $antennas antenna violations and no diode cell to repair them"
}

write_db $out_dir/8_eco.odb.tmp

# REPORTS
# Extraction takes the vias' resistance from the technology, which has none, so the
# platform's RC table is copied in first, as sign-off's extraction does.
foreach {via ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $via] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/8_eco.spef
foreach corner {SS FF} {
  read_spef -corner $corner $out_dir/8_eco.spef
}
report_checks -path_delay max -corner SS -group_path_count 5 -format full -digits 1 > $reports/8_eco_paths.txt
unset_case_analysis [get_ports scan_en]
report_checks -path_delay min -corner FF -group_path_count 5 -format full -digits 1 >> $reports/8_eco_paths.txt
report_checks -path_delay min -corner SS -group_path_count 5 -format full -digits 1 >> $reports/8_eco_paths.txt
set shift_hold [list [sta::worst_slack -corner FF -min] [sta::worst_slack -corner SS -min]]
set_case_analysis 0 [get_ports scan_en]
report_clocks 8_eco
report_stage 8_eco
set file [open $reports/8_eco.txt a]
puts $file [format "hold_ff_scan_free %.1f" [lindex $shift_hold 0]]
puts $file [format "hold_ss_scan_free %.1f" [lindex $shift_hold 1]]
puts $file [format "lvt_swaps  %d" $lvt_swaps]
puts $file [format "upsized    %d" $upsized]
puts $file [format "slew_buffers %d" $slew_buffers]
puts $file [format "hold_buffers %d" $hold_buffers]
puts $file [format "surplus_hold_removed %d" $surplus_removed]
puts $file [format "delay_cells %d" [llength $delay_cells]]
puts $file [format "nets_touched %d" [dict size $changed]]
puts $file [format "violations %d" $violations]
puts $file [format "antennas   %d" $antennas]
close $file
puts [exec cat $reports/8_eco.txt]

if {$violations > 0} {
  error "eco: $violations routing violations left"
}
