source $::env(FLOW_DIR)/[expr {$::env(DESIGN) eq "qpe_top" ? "corners_top.tcl" : "corners.tcl"}]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "8_fix2"}]
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc

# SECOND FIX PASS
# The first pass (flow/fix.tcl) buffers every net over 300 ps as its session reads them
# before the route, and then routes every signal net again. That route moves nets that
# the pass did not touch: net5785 (input5786, a BUFx4 on an input port, into four
# u_post_ingress.u_queue entries) read 323.4 ps at SS after it, in this session's
# extraction and in sign-off's alike, against the limit of 320 ps (slice-rt-8a).
# This pass changes no wire: the driver of every signal net with a pin over 290 ps at SS
# moves to its LVT twin, which keeps every pin shape. A driver whose outputs, or as a
# register whose data inputs, keep less than 25 ps of hold with the shift enable free
# stays RVT, and so does a clock driver. The layout's wires and parasitics are the first
# pass's.
#
# The top runs the same pass as its last stage before fill (8_fix4 on the third fix
# pass's layout, flow/fix3_top.tcl): its second fix pass's route took _2067_ to 340.1 ps
# on top-rt-11. There the slice is a macro and keeps its pins.
set block [ord::get_db_block]
set db [ord::get_db]
foreach corner {SS FF} {
  read_spef -corner $corner $::env(SPEF)
}
report_stage ${stage}_before

set swap_bar 290.0
set swap_hold_floor 25.0
# Pins of macros are judged as the limit check judges them, which leaves them out: the
# timing property of the top's doorbell FIFO inputs (wdata_in) reads 14 ns, against no
# limit in the SRAM's view.
proc slew_pin {db_pin} {
  if {$db_pin eq "NULL" || [$db_pin getNet] eq "NULL" || [[$db_pin getNet] getSigType] ne "SIGNAL"} {
    return 0
  }
  return [expr {![[[$db_pin getInst] getMaster] isBlock]}]
}
set swap_nets {}
foreach pin [get_pins -hierarchical *] {
  set db_pin [sta::sta_to_db_pin $pin]
  if {![slew_pin $db_pin]} {
    continue
  }
  if {[get_property $pin slew_max] > $swap_bar} {
    dict set swap_nets [[$db_pin getNet] getName] [$pin net]
  }
}
# A driver moves to its LVT twin unless it has none, drives a clock net, or keeps less
# than the hold floor at its outputs or, as a register, at its data inputs.
proc lvt_swap {inst why} {
  set master [$inst getMaster]
  set fast [$::db findMaster [regsub {_ASAP7_75t_R$} [$master getName] {_ASAP7_75t_L}]]
  if {$fast eq "NULL" || [$master isBlock] || ![string match *_ASAP7_75t_R [$master getName]]} {
    puts "fix2: $why, driven by [$master getName], left"
    return left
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
  if {$drives_clock || $hold < $::swap_hold_floor} {
    puts [format "fix2: %s on %s stays RVT, hold %.1f ps" [$inst getName] $why $hold]
    return kept
  }
  $inst swapMaster $fast
  puts "fix2: [$inst getName] to LVT for $why"
  return swapped
}

unset_case_analysis [get_ports scan_en]
set slew_swaps 0
set slew_kept 0
dict for {name net} $swap_nets {
  set driver [[sta::sta_to_db_net $net] getFirstOutput]
  if {$driver eq "NULL" || $driver eq ""} {
    puts "fix2: $name, which a port drives, left"
    incr slew_kept
    continue
  }
  if {[lvt_swap [$driver getInst] $name] eq "swapped"} {
    incr slew_swaps
  } else {
    incr slew_kept
  }
}

# SETUP INTO THE SLICES
# The slice views' setup checks leave out the slice's 5% derate on its own paths and
# clock, so the top reads paths into long slice paths better than flat timing does: on
# the first sign-off layout of top-rt-12 the top read rsp_valid into u_slice0 at +64.4 ps
# at SS and flat timing at -8.8 ps. With SLICE_SETUP_VIEWS (the top only), this session
# takes setup through the slice from views whose checks carry that derate
# (scripts/view_margins.py --derate 0.05, 57 ps on rsp_valid), and each cell on a path
# under 10 ps at SS in the functional mode moves to LVT. The swap is measured rather than
# bounded: it stays where hold at the cell's outputs, or as a register at its data
# inputs, keeps 10 ps at both corners with the shift enable free, and is undone where
# not. The rsp_valid register keeps 24.6 ps before the swap, into the scan input of
# u_response.entry[261], a path inside the top.
set setup_swaps 0
set setup_hold_floor 10.0
if {[info exists ::env(SLICE_SETUP_VIEWS)]} {
  set_case_analysis 0 [get_ports scan_en]
  set names {}
  foreach path_end [find_timing_paths -path_delay max -corner SS -slack_max 10.0 -group_path_count 200 -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
      if {[$pin is_top_level_port] || [sta::pin_direction $pin] ne "output"} {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      set net [$pin net]
      if {$inst ne "NULL" && $net ne "NULL" && [[sta::sta_to_db_net $net] getSigType] ne "CLOCK"} {
        dict set names [$inst getName] [format "setup %.1f ps at %s" [sta::time_sta_ui [$path_end slack]] [get_full_name [[$path_end path] pin]]]
      }
    }
  }
  unset_case_analysis [get_ports scan_en]
  dict for {name why} $names {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    set fast [$db findMaster [regsub {_ASAP7_75t_R$} [$master getName] {_ASAP7_75t_L}]]
    if {$fast eq "NULL" || [$master isBlock] || ![string match *_ASAP7_75t_R [$master getName]]} {
      puts "fix2: $name on $why, [$master getName], left"
      continue
    }
    $inst swapMaster $fast
    set hold 1e9
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND} || [[$iterm getNet] getSigType] eq "CLOCK"} {
        continue
      }
      if {[$iterm isOutputSignal] || [$fast isSequential]} {
        set slack [get_property [get_pins $name/[[$iterm getMTerm] getName]] slack_min]
        if {$slack ne "" && $slack ne "INF"} {
          set hold [expr {min($hold, $slack)}]
        }
      }
    }
    if {$hold < $setup_hold_floor} {
      $inst swapMaster $master
      puts [format "fix2: %s on %s stays RVT, hold would be %.1f ps" $name $why $hold]
      continue
    }
    incr setup_swaps
    puts [format "fix2: %s to LVT for %s, hold %.1f ps" $name $why $hold]
  }
  set_case_analysis 0 [get_ports scan_en]
  puts [format "fix2: %d cells to LVT for setup into the slices, WNS %.1f ps at SS with the derated checks" \
    $setup_swaps [sta::worst_slack -corner SS -max]]
  unset_case_analysis [get_ports scan_en]
}
set_case_analysis 0 [get_ports scan_en]

# LATE CLOCK BRANCHES
# Sign-off holds the port registers' clock arrival at SS within 5% of the period of their
# mean. A slow leaf can clock a group of gated registers late: on the RTL of 896642f,
# clkbuf_leaf_228 (BUFx8, 88.6 ps at SS) and a gate clone of bank 3's wrid buffer clocked
# two port registers 76.1 ps after their mean, against 59.9 ps. The clock cells up to
# three levels above every register clocked more than 45 ps after the mean of all
# registers at SS move to their LVT twins, which keeps every pin shape and wire. Hold is
# read before and after with the shift enable free; the stage stops if the swaps take the
# worst hold at SS or FF below 5 ps.
set late_margin 45.0
set late_levels 3
set late_hold_floor 5.0
proc clock_input {inst} {
  foreach pin {CLK A} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}
proc register_arrivals {} {
  sta::worst_slack -max
  set arrivals {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set path [sta::vertex_worst_arrival_path [lindex [[get_pins [$inst getName]/CLK] vertices] 0] max]
    if {$path ne "NULL" && abs([sta::time_sta_ui [$path arrival]]) < 1e5} {
      dict set arrivals [$inst getName] [list [sta::time_sta_ui [$path arrival]] $iterm]
    }
  }
  return $arrivals
}
proc latest_after_mean {arrivals} {
  set times [lmap {name item} $arrivals {lindex $item 0}]
  if {![llength $times]} {
    return {0.0 0.0}
  }
  set mean [expr {[tcl::mathop::+ 0.0 {*}$times] / [llength $times]}]
  return [list $mean [expr {[tcl::mathfunc::max {*}$times] - $mean}]]
}
unset_case_analysis [get_ports scan_en]
set hold_before [expr {min([sta::worst_slack -corner SS -min], [sta::worst_slack -corner FF -min])}]
set_case_analysis 0 [get_ports scan_en]
set arrivals [register_arrivals]
lassign [latest_after_mean $arrivals] mean latest_before
set late_cells {}
dict for {name item} $arrivals {
  lassign $item arrival iterm
  if {$arrival - $mean <= $late_margin} {
    continue
  }
  set driver [[$iterm getNet] getFirstOutput]
  for {set level 0} {$level < $late_levels && $driver ne "NULL" && $driver ne ""} {incr level} {
    set cell [$driver getInst]
    dict set late_cells [$cell getName] $cell
    set input [clock_input $cell]
    set driver [expr {$input eq "NULL" ? "NULL" : [[$input getNet] getFirstOutput]}]
  }
}
set clock_swaps 0
dict for {name cell} $late_cells {
  set master [$cell getMaster]
  set fast [$db findMaster [regsub {_ASAP7_75t_R$} [$master getName] {_ASAP7_75t_L}]]
  if {$fast ne "NULL" && [string match *_ASAP7_75t_R [$master getName]]} {
    $cell swapMaster $fast
    incr clock_swaps
  }
}
lassign [latest_after_mean [register_arrivals]] mean_after latest_after
unset_case_analysis [get_ports scan_en]
set hold_after [expr {min([sta::worst_slack -corner SS -min], [sta::worst_slack -corner FF -min])}]

# A path found by one search is freed by the next, so only its names are kept.
proc worst_hold_path {} {
  set worst {}
  foreach corner {SS FF} {
    set path [lindex [find_timing_paths -path_delay min -corner $corner -group_path_count 1] 0]
    if {$path eq ""} {
      continue
    }
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  return $worst
}
# A swap makes its registers launch earlier, so hold into the registers they feed shrinks.
# While hold is under the floor, the swapped cell nearest to the launching register of
# the worst hold path goes back to RVT.
set clock_reverts 0
while {$hold_after < min($hold_before, $late_hold_floor)} {
  lassign [worst_hold_path] slack start end
  set iterm NULL
  if {$start ne "" && [llength [get_ports -quiet $start]] == 0} {
    set iterm [clock_input [[sta::sta_to_db_pin [get_pins $start]] getInst]]
  }
  set reverted ""
  for {set level 0} {$level <= $late_levels && $iterm ne "NULL" && [$iterm getNet] ne "NULL"} {incr level} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      break
    }
    set cell [$driver getInst]
    if {[dict exists $late_cells [$cell getName]] && [string match *_ASAP7_75t_L [[$cell getMaster] getName]]} {
      $cell swapMaster [$db findMaster [regsub {_ASAP7_75t_L$} [[$cell getMaster] getName] {_ASAP7_75t_R}]]
      set reverted [$cell getName]
      break
    }
    set iterm [clock_input $cell]
  }
  if {$reverted eq ""} {
    break
  }
  incr clock_reverts
  incr clock_swaps -1
  set hold_after [expr {min([sta::worst_slack -corner SS -min], [sta::worst_slack -corner FF -min])}]
  puts [format "fix2: %s back to RVT for hold from %s to %s, worst hold %.1f ps" $reverted $start $end $hold_after]
}
set_case_analysis 0 [get_ports scan_en]
lassign [latest_after_mean [register_arrivals]] mean_after latest_after
puts [format "fix2: %d clock cells to LVT, %d back to RVT; latest register %.1f ps after the mean before, %.1f after; worst hold %.1f ps before, %.1f after" \
  $clock_swaps $clock_reverts $latest_before $latest_after $hold_before $hold_after]
if {$hold_after < min($hold_before, $late_hold_floor)} {
  error "fix2: the clock swaps take hold to $hold_after ps"
}

# EARLY CLOCK LEAVES
# The clock tree's trunk is LVT, so a leaf with no clock gate below it can clock its
# registers well before the mean: on the layout of ff2547f, clkbuf_leaf_119 and
# clkbuf_leaf_26 (BUFx8, LVT) clocked their registers about 70 ps before it. The leaf
# driver of every register more than the margin before the mean moves to its RVT twin.
set arrivals [register_arrivals]
lassign [latest_after_mean $arrivals] mean_after latest_after
set early_cells {}
dict for {name item} $arrivals {
  lassign $item arrival iterm
  if {$mean_after - $arrival <= $late_margin} {
    continue
  }
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver ne "NULL" && $driver ne ""} {
    set cell [$driver getInst]
    dict set early_cells [$cell getName] $cell
  }
}
set early_swaps 0
dict for {name cell} $early_cells {
  set master [$cell getMaster]
  set slow [$db findMaster [regsub {_ASAP7_75t_L$} [$master getName] {_ASAP7_75t_R}]]
  if {$slow ne "NULL" && [string match *_ASAP7_75t_L [$master getName]]} {
    $cell swapMaster $slow
    incr early_swaps
  }
}
set arrivals [register_arrivals]
lassign [latest_after_mean $arrivals] mean_after latest_after
set earliest_after [expr {$mean_after - [tcl::mathfunc::min {*}[lmap {name item} $arrivals {lindex $item 0}]]}]
unset_case_analysis [get_ports scan_en]
set hold_after [expr {min([sta::worst_slack -corner SS -min], [sta::worst_slack -corner FF -min])}]
set_case_analysis 0 [get_ports scan_en]
puts [format "fix2: %d early leaf drivers to RVT; earliest register %.1f ps before the mean, latest %.1f after; worst hold %.1f ps" \
  $early_swaps $earliest_after $latest_after $hold_after]
if {$hold_after < min($hold_before, $late_hold_floor)} {
  error "fix2: the leaf swaps take hold to $hold_after ps"
}

set worst 0.0
set over 0
foreach pin [get_pins -hierarchical *] {
  if {![slew_pin [sta::sta_to_db_pin $pin]]} {
    continue
  }
  set slew [get_property $pin slew_max]
  set worst [expr {max($worst, $slew)}]
  if {$slew > 320.0} {
    incr over
  }
}
puts [format "fix2: %d drivers to LVT, %d left, worst data slew %.1f ps at SS, %d pins over 320 ps" \
  $slew_swaps $slew_kept $worst $over]
write_db $out_dir/$stage.odb.tmp

# REPORTS
report_checks -path_delay max -corner SS -group_path_count 5 -format full -digits 1 > $reports/${stage}_paths.txt
unset_case_analysis [get_ports scan_en]
report_checks -path_delay min -corner FF -group_path_count 5 -format full -digits 1 >> $reports/${stage}_paths.txt
set_case_analysis 0 [get_ports scan_en]
report_stage $stage
set file [open $reports/$stage.txt a]
puts $file [format "slew_swaps %d" $slew_swaps]
puts $file [format "slew_kept  %d" $slew_kept]
puts $file [format "worst_slew %.1f" $worst]
puts $file [format "slew_over  %d" $over]
puts $file [format "setup_swaps %d" $setup_swaps]
puts $file [format "clock_swaps %d" $clock_swaps]
puts $file [format "clock_late %.1f" $latest_after]
puts $file [format "early_swaps %d" $early_swaps]
puts $file [format "clock_early %.1f" $earliest_after]
close $file
puts [exec cat $reports/$stage.txt]
