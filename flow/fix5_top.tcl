source $::env(FLOW_DIR)/corners_top.tcl
set stage 8_fix5
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
foreach corner {SS FF} {
  read_spef -corner $corner $::env(SPEF)
}
report_stage ${stage}_before

# INPUT SLEW SWAPS
# The LVT swap pass can only move a net's driver to LVT, and it leaves a net whose driver
# is LVT already. On top-rb-6 such a net, _4851_ (an OAI22x1 in the west column to one
# OA211 load 82 um away), read 321.1 ps at SS in the stage and in sign-off alike, against
# the limit of 320 ps. The driver's output slew follows its input slews, so the drivers
# of its inputs move to LVT, slowest input first, until the pin is under the bar. No wire
# changes. A swap stays only where hold at the swapped cell's outputs keeps 10 ps at both
# corners with the shift enable free, and is undone otherwise.
set db [ord::get_db]
set slew_limit 320.0
set slew_bar 318.0
set hold_floor 10.0

proc slew_pin {db_pin} {
  if {$db_pin eq "NULL" || [$db_pin getNet] eq "NULL" || [[$db_pin getNet] getSigType] ne "SIGNAL"} {
    return 0
  }
  return [expr {![[[$db_pin getInst] getMaster] isBlock]}]
}

proc pins_over {bar} {
  set pins {}
  foreach pin [get_pins -hierarchical *] {
    if {[slew_pin [sta::sta_to_db_pin $pin]] && [get_property $pin slew_max] > $bar} {
      lappend pins $pin
    }
  }
  return $pins
}

proc output_hold {inst} {
  set hold 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || ![$iterm isOutputSignal]} {
      continue
    }
    set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_min]
    if {$slack ne "" && $slack ne "INF"} {
      set hold [expr {min($hold, $slack)}]
    }
  }
  return $hold
}

unset_case_analysis [get_ports scan_en]
set swaps 0
set undone 0
foreach pin [pins_over $slew_bar] {
  set name [get_full_name $pin]
  set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
  if {$driver eq "NULL" || $driver eq ""} {
    puts "fix5: $name, driven by a port, left"
    continue
  }

  # inputs of the driver, slowest first
  set inputs {}
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      set input_pin [get_pins [[$driver getInst] getName]/[[$iterm getMTerm] getName]]
      lappend inputs [list [get_property $input_pin slew_max] [$iterm getNet]]
    }
  }

  foreach input [lsort -real -decreasing -index 0 $inputs] {
    if {[get_property $pin slew_max] <= $slew_bar} {
      break
    }
    set source [[lindex $input 1] getFirstOutput]
    if {$source eq "NULL" || $source eq ""} {
      continue
    }
    set inst [$source getInst]
    set master [$inst getMaster]
    set fast [$db findMaster [regsub {_ASAP7_75t_R$} [$master getName] {_ASAP7_75t_L}]]
    if {$fast eq "NULL" || ![string match *_ASAP7_75t_R [$master getName]]} {
      continue
    }
    set before [get_property $pin slew_max]
    $inst swapMaster $fast
    set hold [output_hold $inst]
    set after [get_property $pin slew_max]
    if {$hold < $hold_floor || $after >= $before} {
      $inst swapMaster $master
      incr undone
      puts [format "fix5: %s stays RVT, hold %.1f ps, %s %.1f ps" [$inst getName] $hold $name $after]
    } else {
      incr swaps
      puts [format "fix5: %s to LVT, hold %.1f ps, %s %.1f ps to %.1f ps" [$inst getName] $hold $name $before $after]
    }
  }
}

set worst 0.0
foreach pin [get_pins -hierarchical *] {
  if {[slew_pin [sta::sta_to_db_pin $pin]]} {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
}
set over [llength [pins_over $slew_limit]]
set hold_after [expr {min([sta::worst_slack -corner SS -min], [sta::worst_slack -corner FF -min])}]
puts [format "fix5: %d input drivers to LVT, %d undone, worst data slew %.1f ps at SS, %d pins over %.0f ps, worst hold %.1f ps" \
  $swaps $undone $worst $over $slew_limit $hold_after]
set_case_analysis 0 [get_ports scan_en]
write_db $out_dir/$stage.odb.tmp

# REPORTS
report_stage $stage
set file [open $reports/${stage}.txt a]
puts $file "input_swaps $swaps"
puts $file "undone     $undone"
puts $file [format "worst_slew %.1f" $worst]
puts $file "slew_over  $over"
close $file
