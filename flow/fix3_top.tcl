source $::env(FLOW_DIR)/corners_top.tcl
source $::env(FLOW_DIR)/eco_route.tcl

# THIRD FIX PASS: WHAT FLAT TIMING SEES
# The top's own timing reads the slice through its views. Flat timing of both levels
# (scripts/flat_timing.tcl) found three kinds of miss on top-rt-11 that the views hide:
# - Hold through slice outputs. The views give each output one clock-to-output arc, from
#   the latest arrival, and the top took that for hold too: err_data[1] of u_slice2 read
#   867 ps at SS where it can arrive after 484 ps, and hold into the top's error queue
#   failed by 4.2 ps. This session reads the min twin of each view (SLICE_MIN_VIEWS,
#   scripts/min_view.py) for hold.
# - Setup from the early registers into the slices. The four reset registers and the
#   response valid register reach their slice pins through hold buffers of the tree
#   stage's repair, 140 to 157 ps at SS on the reset paths into u_slice0 and u_slice2,
#   while the top's own hold at those pins keeps 67 to 90 ps at FF. With the slice's
#   on-chip variation, which its views leave out, the reset missed by 17.3 ps and the
#   response valid by 37.1 ps.
# Both are repaired here on the second fix pass's routed layout, and only the nets whose
# pins change are routed again.
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach corner {SS FF} {
  read_spef -corner $corner $::env(SPEF)
}
report_stage 8_fix3_before

# The routed database keeps its guides, with the fix passes' layer adjustments.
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
set changed {}

# Path pins run from the clock's source port, which is no pin of a cell.
proc db_pin {name} {
  set pins [get_pins -quiet $name]
  if {$pins eq ""} {
    return NULL
  }
  return [sta::sta_to_db_pin $pins]
}

# Whether a path's data leaves a slice: one of its pins is a slice output.
proc from_slice {path} {
  foreach pin [$path pins] {
    if {[$pin is_top_level_port] || [sta::pin_direction $pin] ne "output"} {
      continue
    }
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] getName] eq "qpe_slice"} {
      return 1
    }
  }
  return 0
}

# Worst hold slack over both corners beyond a pin: at a slice pin the pin's own, else
# the worst over the outputs of the pin's cell.
proc hold_beyond {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    return [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_min]
  }
  set worst 1e9
  foreach other [$inst getITerms] {
    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
      set slack [get_property [get_pins [$inst getName]/[[$other getMTerm] getName]] slack_min]
      if {$slack ne "" && $slack ne "INF"} {
        set worst [expr {min($worst, $slack)}]
      }
    }
  }
  return $worst
}

# EARLY REGISTERS INTO THE SLICES
# On the worst path from each early register to each slice pin that it reaches, every
# hold buffer is bypassed for the path's own load, from the slice end back towards the
# register: the load moves from the buffer's output to its input net, so that the
# buffer's other loads (a scan input, a top register) keep their delay. A move stands
# only where hold beyond the moved pin keeps 45 ps at both corners with the shift enable
# free; the first one that doesn't ends that path. A buffer left without loads is
# removed. The top's hold at a slice pin reads about 11 ps better than flat timing's
# (u_slice2's core_rst_n on top-rt-11), so 45 ps keeps about 34.
set hold_buffer_name {^(hold\d+|eco_hold_\d+|fix_hold_\d+|fix2_hold_\d+)$}
set bypass_floor 45.0
set bypassed 0
set bypass_removed 0
unset_case_analysis [get_ports scan_en]
set early_cells {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  foreach {pattern lead} $early_registers {
    if {[regexp $pattern $name]} {
      lappend early_cells $name
    }
  }
}
if {[llength $early_cells] != [llength $early_registers] / 2} {
  error "fix3: [llength $early_cells] early registers found, [expr {[llength $early_registers] / 2}] expected"
}
foreach name $early_cells {
  # Path ends are freed by the next query, so each path is kept as pin names.
  set paths {}
  foreach path_end [find_timing_paths -from [get_cells $name] -path_delay max -corner SS \
                      -group_path_count 100 -endpoint_path_count 1] {
    set end [[$path_end path] pin]
    if {[[[sta::sta_to_db_inst [$end instance]] getMaster] getName] ne "qpe_slice"} {
      continue
    }
    # The path's pins come from the endpoint back to the clock's source.
    lappend paths [lreverse [lmap pin [[$path_end path] pins] {get_full_name $pin}]]
  }
  foreach pins $paths {
    # Hold buffers on the path, nearest the slice first, with each one's place on it.
    set buffers {}
    for {set index [expr {[llength $pins] - 1}]} {$index >= 0} {incr index -1} {
      set pin [lindex $pins $index]
      set separator [string last / $pin]
      set inst_name [string range $pin 0 [expr {$separator - 1}]]
      if {[string range $pin [expr {$separator + 1}] end] eq "Y" && [regexp $hold_buffer_name $inst_name]} {
        lappend buffers [list $inst_name $index]
      }
    }
    foreach entry $buffers {
      lassign $entry inst_name index
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        continue
      }
      set input_net [[$inst findITerm A] getNet]
      set output_net [[$inst findITerm Y] getNet]
      # The path's load on this buffer: the furthest pin along the path on its output net.
      set load NULL
      foreach pin [lrange $pins [expr {$index + 1}] end] {
        set iterm [db_pin $pin]
        if {$iterm ne "NULL" && [$iterm getNet] eq $output_net && [$iterm isInputSignal]} {
          set load $iterm
        }
      }
      if {$load eq "NULL"} {
        continue
      }
      set load_name "[[$load getInst] getName]/[[$load getMTerm] getName]"
      $load disconnect
      $load connect $input_net
      set hold [hold_beyond $load]
      if {$hold < $bypass_floor} {
        $load disconnect
        $load connect $output_net
        puts [format "fix3: %s stays behind %s, hold beyond it would be %.1f ps" $load_name $inst_name $hold]
        break
      }
      incr bypassed
      dict set changed [$input_net getName] 1
      dict set changed [$output_net getName] 1
      puts [format "fix3: %s bypasses %s on the path from %s, hold beyond it %.1f ps" $load_name $inst_name $name $hold]
      if {[llength [$output_net getITerms]] == 1 && ![llength [$output_net getBTerms]]} {
        dict unset changed [$output_net getName]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output_net
        incr bypass_removed
        puts "fix3: $inst_name removed"
      }
    }
  }
}
set_case_analysis 0 [get_ports scan_en]
puts "fix3: $bypassed loads moved ahead of hold buffers, $bypass_removed buffers removed"

# HOLD
# With the min twins read, endpoints whose worst hold path leaves a slice and keeps less
# than the slice margin get a hold buffer beside their pin, with the shift enable free.
# The top derates a twin's arc as one cell, so it carries most of the on-chip variation
# that flat timing gives the slice's tree and output path: on the second fix pass's
# layout the twins read 1.5 ps of hold at SS where flat timing read -4.2 ps. The slice
# margin is 15 ps at SS (35 endpoints there) and 10 ps at FF. Every other endpoint gets
# 10 ps at both corners: this pass's route moves wires beside the ones it redraws, and a
# first trial of the pass took record_pair[9] from +0.4 to -1.8 ps at FF. A BUFx2 takes
# about 30 ps at SS, so an endpoint gets the RVT one where its setup keeps 60 ps, the
# LVT one where it keeps 40 ps, and none below.
set hold_margin {SS 10.0 FF 10.0}
set slice_hold_margin {SS 15.0 FF 10.0}
set hold_cells {BUFx2_ASAP7_75t_R 60.0 BUFx2_ASAP7_75t_L 40.0}
set hold_buffers 0
set hold_left {}
unset_case_analysis [get_ports scan_en]
for {set round 1} {$round <= 6} {incr round} {
  set ends {}
  foreach corner {SS FF} {
    set widest [expr {max([dict get $hold_margin $corner], [dict get $slice_hold_margin $corner])}]
    foreach path_end [find_timing_paths -path_delay min -corner $corner -slack_max $widest \
                        -group_path_count 5000 -endpoint_path_count 1] {
      set margin [dict get $hold_margin $corner]
      if {[from_slice [$path_end path]]} {
        set margin [dict get $slice_hold_margin $corner]
      }
      if {[sta::time_sta_ui [$path_end slack]] < $margin} {
        dict set ends [get_full_name [[$path_end path] pin]] 1
      }
    }
  }
  set added 0
  foreach name [dict keys $ends] {
    if {[dict exists $hold_left $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      puts "fix3: no hold buffer at $name, a port or a macro pin"
      dict set hold_left $name 1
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
      puts [format "fix3: no hold buffer at %s, its setup slack is %.1f ps" $name $setup]
      dict set hold_left $name 1
      continue
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    incr hold_buffers
    incr added
    insert_buffer -buffer_cell $cell -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name fix3_hold_$hold_buffers -net_name fix3_hold_net_$hold_buffers
    puts "fix3: $cell at $name"
  }
  puts [format "fix3: round %d, %d hold buffers in all, worst hold %.1f ps at SS and %.1f ps at FF" \
    $round $hold_buffers [sta::worst_slack -corner SS -min] [sta::worst_slack -corner FF -min]]
  if {!$added} {
    break
  }
}
set_case_analysis 0 [get_ports scan_en]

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
# Only the nets whose pins changed lose their wires: the moved loads' old and new nets
# and the nets of new cells. The other nets keep theirs, so that no slew that the second
# pass left moves.
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] 1
    }
  }
}
set rerouted 0
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_connect
global_route -end_incremental -congestion_report_file $reports/8_fix3_congestion.rpt
top_detailed_route_layers
eco_detailed_route $reports/8_fix3_drc.rpt
set violations [drt::detailed_route_num_drvs]
puts "fix3: $rerouted nets routed again, $violations violations left"
write_db $out_dir/8_fix3.odb.tmp

# REPORTS
foreach {via ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $via] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/8_fix3.spef
foreach corner {SS FF} {
  read_spef -corner $corner $out_dir/8_fix3.spef
}
report_checks -path_delay max -corner SS -group_path_count 5 -format full -digits 1 > $reports/8_fix3_paths.txt
unset_case_analysis [get_ports scan_en]
report_checks -path_delay min -corner SS -group_path_count 5 -format full -digits 1 >> $reports/8_fix3_paths.txt
report_checks -path_delay min -corner FF -group_path_count 5 -format full -digits 1 >> $reports/8_fix3_paths.txt
set_case_analysis 0 [get_ports scan_en]
report_stage 8_fix3
set file [open $reports/8_fix3.txt a]
puts $file [format "bypassed   %d" $bypassed]
puts $file [format "bypass_removed %d" $bypass_removed]
puts $file [format "hold_buffers %d" $hold_buffers]
puts $file [format "rerouted   %d" $rerouted]
puts $file [format "violations %d" $violations]
close $file
puts [exec cat $reports/8_fix3.txt]
if {$violations > 0} {
  error "fix3: $violations routing violations left"
}
