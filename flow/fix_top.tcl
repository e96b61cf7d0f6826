source $::env(FLOW_DIR)/corners_top.tcl
source $::env(FLOW_DIR)/eco_route.tcl

# PASSES
# The stage runs twice: 8_fix on the ECO's database and 8_fix2 on the first pass's. The
# first pass's route moves pins that it did not touch (slew by up to 31 ps on top-rt-9),
# so the second pass takes the pins that the first one left over the bar. Each pass has
# its own cell names and hold margins (see HOLD).
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "8_fix"}]
if {$stage ni {8_fix 8_fix2}} {
  error "fix: unknown stage $stage"
}
set prefix [dict get {8_fix fix 8_fix2 fix2} $stage]
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach corner {SS FF} {
  read_spef -corner $corner $::env(SPEF)
}
report_stage ${stage}_before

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
top_global_route_layers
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
set file [open $out_dir/reports/${stage}_clock_pins.txt]
while {[gets $file line] >= 0} {
  set pin [get_pins [lindex $line 0]]
  dict lappend far [[sta::sta_to_db_pin $pin] getNet] $pin
}
close $file
dict for {net pins} $far {
  incr clock_buffers
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $pins -location [centre $pins] \
    -buffer_name ${prefix}_clock_$clock_buffers -net_name ${prefix}_clock_net_$clock_buffers
  [[sta::sta_to_db_pin [lindex $pins 0]] getNet] setSigType CLOCK
  puts "fix: clock buffer for [llength $pins] pins of [$net getName]"
}

# DATA SLEW
# A driver whose net reaches 318 ps at SS (limit 320) gets a BUFx12f beside it. Slice
# pins are left out: this session reads about 140 slice input nets over 318 ps where
# sign-off finds none over 320. On driver pins it agrees with sign-off: on the second
# pass's layout of top-rt-10a it read the same two pins over 320 ps, at the same slews.
#
# The route along the kept guides still moves pins that it did not touch: place925/Y went
# from 313.7 to 337.5 ps and hold5255/A from 304.8 to 323.5 ps in the second pass of
# top-rt-10a (8 slew buffers). More buffers move them further: a first pass at 285 ps
# took 117 buffers and its route held 1,724 violations after four passes (top-fix-9b),
# and a second pass at 295 ps took 38 and moved 13 pins up by 20 to 98 ps, to 382.9 ps
# (top-rt-10b). The second pass therefore keeps the bar and, on nets from 290 to 318 ps,
# moves the driver to its LVT twin, which keeps every pin shape and wire. Registers are
# swapped too, since most such nets hang on a scan flop's QN. A driver whose outputs, or
# as a register whose data inputs, keep less than 25 ps of hold stays RVT, and so does a
# clock driver.
set slew_bar 318.0
set swap_bar [dict get {8_fix 318.0 8_fix2 290.0} $stage]
set slew_buffers 0
set slew_swaps 0
set slew_nets {}
set swap_nets {}
foreach pin [get_pins -hierarchical *] {
  set db_pin [sta::sta_to_db_pin $pin]
  if {$db_pin eq "NULL" || [$db_pin getNet] eq "NULL" || [[$db_pin getNet] getSigType] ne "SIGNAL"
      || [[[$db_pin getInst] getMaster] isBlock]} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew > $slew_bar} {
    dict set slew_nets [[$db_pin getNet] getName] [$pin net]
  } elseif {$slew > $swap_bar} {
    dict set swap_nets [[$db_pin getNet] getName] [$pin net]
  }
}
unset_case_analysis [get_ports scan_en]
dict for {name net} $swap_nets {
  if {[dict exists $slew_nets $name]} {
    continue
  }
  set driver [[sta::sta_to_db_net $net] getFirstOutput]
  if {$driver eq "NULL" || $driver eq ""} {
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  set fast [$db findMaster [regsub {_ASAP7_75t_R$} [$master getName] {_ASAP7_75t_L}]]
  if {$fast eq "NULL" || [$master isBlock] || ![string match *_ASAP7_75t_R [$master getName]]} {
    continue
  }
  set hold 1e9
  set drives_clock 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal] && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set drives_clock 1
    }
    if {[$iterm isOutputSignal] || ([$master isSequential] && [[$iterm getNet] getSigType] ne "CLOCK")} {
      set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_min]
      if {$slack ne "" && $slack ne "INF"} {
        set hold [expr {min($hold, $slack)}]
      }
    }
  }
  if {$drives_clock || $hold < $swap_hold_floor} {
    puts [format "fix: %s on %s stays RVT, hold %.1f ps" [$inst getName] $name $hold]
    continue
  }
  $inst swapMaster $fast
  incr slew_swaps
  puts "fix: [$inst getName] to LVT for $name"
}
set_case_analysis 0 [get_ports scan_en]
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
    -buffer_name ${prefix}_slew_$slew_buffers -net_name ${prefix}_slew_net_$slew_buffers
  puts "fix: slew buffer on $name"
}

# HOLD
# Endpoints under the pass's margin at FF or SS, with the shift enable free, get a delay
# cell beside their pin. The cell is the slowest of three whose delay at SS still leaves
# 10 ps of setup (an HB1xp67 takes about 70 ps there).
#
# The second pass takes 15 ps, and 40 ps on paths through one of its own slew buffers:
# the route after a BUFx12f on u_error.request_wdata[20] took the SRAM input behind it
# from over 15 ps to -1.5 ps at FF (top-rt-10a), since the buffer's nets carry no
# parasitics in this session. Paths that leave a slice get 40 ps at SS. The
# slice view's clock-to-output arc is one table, the latest path of each output, which
# the top takes for its hold checks too: at SS it reads drop_count[5] 30 ps later than
# flat timing of both netlists does (u_slice0, top-rt-9), and 46 counter_word endpoints
# fail hold there by up to 15.3 ps while the top's own run passes them. Their setup
# slack at SS is over 900 ps.
set hold_cells {
  HB1xp67_ASAP7_75t_R 80.0
  BUFx2_ASAP7_75t_R   40.0
  BUFx2_ASAP7_75t_L   30.0
}
set hold_margin [dict get {8_fix 8.0 8_fix2 15.0} $stage]
set slice_hold_margin [dict get {8_fix 8.0 8_fix2 40.0} $stage]
set slew_hold_margin [dict get {8_fix 8.0 8_fix2 40.0} $stage]

proc through_slew_buffer {path} {
  foreach pin [$path pins] {
    if {[string match ${::prefix}_slew_* [get_full_name [$pin instance]]]} {
      return 1
    }
  }
  return 0
}

proc from_slice {path} {
  foreach pin [$path pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst ne "NULL" && [[$inst getMaster] getName] eq "qpe_slice"} {
      return 1
    }
  }
  return 0
}

set hold_buffers 0
unset_case_analysis [get_ports scan_en]
set ends {}
foreach corner {FF SS} {
  set widest [expr {max($hold_margin, $slice_hold_margin, $slew_hold_margin)}]
  foreach path_end [find_timing_paths -path_delay min -corner $corner -slack_max $widest -group_path_count 5000 -endpoint_path_count 1] {
    set path [$path_end path]
    set margin $hold_margin
    if {[through_slew_buffer $path]} {
      set margin [expr {max($margin, $slew_hold_margin)}]
    }
    if {$corner eq "SS" && [from_slice $path]} {
      set margin [expr {max($margin, $slice_hold_margin)}]
    }
    if {[sta::time_sta_ui [$path_end slack]] <= $margin} {
      dict set ends [get_full_name [[$path_end path] pin]] 1
    }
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
    -buffer_name ${prefix}_hold_$hold_buffers -net_name ${prefix}_hold_net_$hold_buffers
  puts "fix: $cell at $name"
}
set_case_analysis 0 [get_ports scan_en]
puts [format "fix: %d LVT swaps, %d LVT swaps for slew, %d clock, %d slew and %d hold buffers" $lvt_swaps $slew_swaps $clock_buffers $slew_buffers $hold_buffers]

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
global_route -end_incremental -congestion_report_file $reports/${stage}_congestion.rpt
top_detailed_route_layers
eco_detailed_route $reports/${stage}_drc.rpt
set violations [drt::detailed_route_num_drvs]
puts "fix: [dict size $changed] nets of new cells, every signal net routed again, $violations violations left"
write_db $out_dir/$stage.odb.tmp

# REPORTS
foreach {via ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $via] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/$stage.spef
foreach corner {SS FF} {
  read_spef -corner $corner $out_dir/$stage.spef
}
report_checks -path_delay min -corner FF -group_path_count 5 -format full -digits 1 > $reports/${stage}_paths.txt
report_stage $stage
set file [open $reports/$stage.txt a]
puts $file [format "lvt_swaps  %d" $lvt_swaps]
puts $file [format "slew_swaps %d" $slew_swaps]
puts $file [format "clock_buffers %d" $clock_buffers]
puts $file [format "slew_buffers %d" $slew_buffers]
puts $file [format "hold_buffers %d" $hold_buffers]
puts $file [format "violations %d" $violations]
close $file
puts [exec cat $reports/$stage.txt]
if {$violations > 0} {
  error "fix: $violations routing violations left"
}
