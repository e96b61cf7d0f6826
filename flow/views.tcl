source $::env(FLOW_DIR)/load.tcl

set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$out_dir/views"}]
file mkdir $views

# CONSTRAINTS
# write_timing_model counts the clock port's driving cell into every arc, so the views
# are written from the functional SDC without its set_driving_cell.
rename set_driving_cell set_driving_cell_unused
proc set_driving_cell {args} {}

# PARASITICS
# A routed database is timed with its extracted SPEF and a built clock tree, and the SPEF
# is read ahead of the SDC as in sign-off. A placed database gets placement estimates
# after the SDC, so that the ideal clock nets stay out of the estimate as in placement.
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  read_sdc constraints/$design.func.sdc
  set_propagated_clock [all_clocks]
} else {
  read_sdc constraints/$design.func.sdc
  set_routing_layers -signal $routing_layers -clock $clock_routing_layers
  estimate_parasitics -placement
}

# TIMING VIEW
# One corner per session. With several corners loaded, every view would get the slow
# corner's clock-to-output. The model's checks are scalars, so it is written twice, at an
# ideal input slew for hold and at INPUT_SLEW for setup. write_timing_model leaves out
# set_timing_derate, which the hand-off adds to the checks.
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.zero.lib

# EARLIEST AND LATEST OUTPUT ARRIVALS
# The model's clock-to-output arcs come from the latest arrival only, and a top reading
# them takes that for hold too. The earliest and latest arrival of each output, rise and
# fall, go to a table from which the hand-off writes the view's min twin
# (scripts/min_view.py). An output that no register reaches is written as none. The
# model leaves out set_timing_derate, so the arrivals are taken without it too: with the
# SDC's 5% on both, the min twin of u_slice2's err_data[1] came out 64 ps earlier than
# flat timing read it.
unset_timing_derate
set file [open $views/${design}_$corner.arrivals w]
puts $file "# output edge earliest latest (ps), $design at $corner"
foreach port [lsort [lmap output [all_outputs] {get_full_name $output}]] {
  foreach rf {rise fall} {
    set times {}
    foreach delay {min max} {
      set ends [find_timing_paths -${rf}_to [get_ports $port] -path_delay $delay -group_path_count 1]
      if {[llength $ends]} {
        lappend times [format %.3f [sta::time_sta_ui [[lindex $ends 0] data_arrival_time]]]
      } else {
        lappend times none
      }
    }
    puts $file "$port $rf [join $times { }]"
  }
}
close $file
set_input_transition $::env(INPUT_SLEW) [all_inputs -no_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.slew.lib

# ABSTRACT AND NETLISTS
# These do not depend on the corner and are written once. The plain netlist leaves out
# the cells without signal pins (taps, fill, decap), the power netlist keeps them.
if {$corner eq "SS"} {
  # Each M6 supply strap is written as pieces that end halfway between the top's M7
  # straps (10.8 um apart, centred 1.0 and 1.8 um from the slice's west edge). The top's
  # drop analysis draws a block's current at the centre of each pin shape, so whole
  # straps would draw the slice's 50 mW at its centre. The metal is unchanged.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set strap_pitch [expr {round(10.8 * $dbu)}]
  set first_cut [expr {round(6.8 * $dbu)}]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set pieces {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pieces [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    set count 0
    foreach piece $pieces {
      lassign $piece layer x0 y0 x1 y1
      set cuts {}
      for {set cut $first_cut} {$cut < $x1 - $strap_pitch / 2} {incr cut $strap_pitch} {
        if {$cut > $x0 + $strap_pitch / 2} {
          lappend cuts $cut
        }
      }
      foreach cut [concat $cuts $x1] {
        odb::dbBox_create $bpin $layer $x0 $y0 $cut $y1
        set x0 $cut
        incr count
      }
    }
    $bpin setPlacementStatus FIRM
    puts "views: [$bterm getName] as $count pin pieces from [llength $pieces] straps"
  }

  # The floorplan draws the clock pin 48 nm wide on M5, which is not a width of the
  # layer's width table (24, 120, 216 nm), and the top's router then finds no access
  # point on it (DRT-0073). The abstract gives the pin as the 24 nm wire on its track,
  # centred in the drawn metal, so the top's wire lands inside the real pin.
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      set boxes [$bpin getBoxes]
      if {[llength $boxes] != 1} {
        continue
      }
      set box [lindex $boxes 0]
      set layer [$box getTechLayer]
      if {[$layer getDirection] ne "VERTICAL"} {
        continue
      }
      set wire [$layer getWidth]
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      if {[$box xMax] - [$box xMin] > $wire} {
        lassign [list [$box yMin] [$box yMax]] y0 y1
        odb::dbBPin_destroy $bpin
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer [expr {$centre - $wire / 2}] $y0 [expr {$centre + $wire / 2}] $y1
        $bpin setPlacementStatus FIRM
        puts "views: [$bterm getName] narrowed to $wire nm on [$layer getName]"
      }
    }
  }

  write_abstract_lef -bloat_occupied_layers $views/$design.lef

  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set signal_pins 0
      foreach terminal [$master getMTerms] {
        if {[$terminal getSigType] ni {POWER GROUND}} {
          incr signal_pins
        }
      }
      if {!$signal_pins} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $views/$design.v
  write_verilog -include_pwr_gnd $views/$design.pg.v
}
