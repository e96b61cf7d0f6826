source $::env(FLOW_DIR)/$::env(DESIGN).tcl
set platform $::env(PLATFORM_DIR)
set lib_dir $::env(LIB_DIR)
set out_dir $::env(OUT_DIR)
set reports $out_dir/reports
set slice_views $::env(SLICE_VIEWS)

# LIBERTY
# Setup is repaired at SS and hold at FF in one session. The FIFO and error-record
# memories have typical views only, which serve both corners. The slice comes in by its
# own timing view of each corner.
suppress_message STA 1212
define_corners SS FF
foreach corner {SS FF} {
  foreach vt {RVT LVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    foreach family {INVBUF_%s_%s_nldm_220122 SIMPLE_%s_%s_nldm_211120 AO_%s_%s_nldm_211120 OA_%s_%s_nldm_211120} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_[format $family $vt $corner].lib
    }
  }
  read_liberty -corner $corner $lib_dir/fakeregfile_128x64.lib
  read_liberty -corner $corner $lib_dir/fakeram7_2048x39.lib
  # A stage that sets SLICE_MIN_VIEWS takes hold through the slice from the min twin of
  # each view (scripts/min_view.py), whose clock-to-output arcs hold the earliest arrival.
  # The view itself gives only the latest, which the top would otherwise take for hold.
  # One that also sets SLICE_SETUP_VIEWS takes setup from the views whose checks carry the
  # slice's derate (scripts/view_margins.py).
  if {[info exists ::env(SLICE_MIN_VIEWS)]} {
    if {[info exists ::env(SLICE_SETUP_VIEWS)]} {
      read_liberty -corner $corner -max $::env(SLICE_SETUP_VIEWS)/qpe_slice_${corner}.setup.lib
    } else {
      read_liberty -corner $corner -max $slice_views/qpe_slice_${corner}.lib
    }
    read_liberty -corner $corner -min $::env(SLICE_MIN_VIEWS)/qpe_slice_${corner}.min.lib
  } else {
    read_liberty -corner $corner $slice_views/qpe_slice_${corner}.lib
  }
}

read_db $::env(INPUT_DB)

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030e-1
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_wire_rc -clock -layer M7

# GLOBAL ROUTE LAYERS
# The global router blocks its top layer over any macro that is obstructed on the layer
# below, so with M7 on top every slice closes M7 as well as M1 to M6, and a net between two
# channels can only go round through a column or overflow over a slice. Each global route
# of the top (route, ECO and fix stages) is given M8 at no capacity, which leaves M7 open
# over the slices and keeps signals off M8; the detailed router then reads M2 to M7 again.
proc top_global_route_layers {} {
  set_routing_layers -signal M2-M8 -clock $::clock_routing_layers
  set_global_routing_layer_adjustment M8 1.0
}
proc top_detailed_route_layers {} {
  set_routing_layers -signal $::routing_layers -clock $::clock_routing_layers
}

# STAGE REPORT
# WNS and TNS at SS, worst hold at FF, cells and area of the top's own cells.
proc report_stage {stage} {
  set block [ord::get_db_block]
  set counts {cells 0 area 0.0 taps 0 fill 0 macros 0}
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      dict incr counts macros
    } elseif {[string match TAPCELL* $name]} {
      dict incr counts taps
    } elseif {[string match FILLER* $name] || [string match DECAP* $name]} {
      dict incr counts fill
    } else {
      dict incr counts cells
      dict set counts area [expr {[dict get $counts area] + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
  }

  set file [open $::reports/${stage}.txt w]
  puts $file [format "stage      %s" $stage]
  puts $file [format "wns_ss     %.1f" [sta::worst_slack -corner SS -max]]
  puts $file [format "tns_ss     %.1f" [sta::total_negative_slack -corner SS -max]]
  puts $file [format "hold_ff    %.1f" [sta::worst_slack -corner FF -min]]
  puts $file [format "hold_ss    %.1f" [sta::worst_slack -corner SS -min]]
  puts $file [format "cells      %d" [dict get $counts cells]]
  puts $file [format "cell_area  %.1f" [dict get $counts area]]
  puts $file [format "taps       %d" [dict get $counts taps]]
  puts $file [format "fill       %d" [dict get $counts fill]]
  puts $file [format "macros     %d" [dict get $counts macros]]
  close $file
  report_design_area
  puts [exec cat $::reports/${stage}.txt]
}

# CLOCK ARRIVALS
# Mean of early and late arrival at a pin, in ps, as the port budgets count it.
proc arrival {pin corner {clock core_clk}} {
  set times [::clock_arrival::at_vertex [lindex [[sta::find_pin $pin] vertices] 0] rise]
  return [expr {[dict get $times $clock $corner] * 1e12}]
}

proc mean_arrival {pins corner {clock core_clk}} {
  sta::worst_slack -max
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [arrival $pin $corner $clock]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Mean arrival at the slice's registers, counted from its clock pin, from the figure
# file that the slice flow writes beside its views.
proc slice_insertion {} {
  set insertion {}
  set file [open $::env(SLICE_CLOCK)]
  foreach line [split [read $file] \n] {
    if {[regexp {^mean_arrival_(SS|FF)\s+(-?[0-9.]+)\s*$} $line -> corner value]} {
      dict set insertion $corner $value
    }
  }
  close $file
  foreach corner {SS FF} {
    if {![dict exists $insertion $corner]} {
      error "$::env(SLICE_CLOCK) gives no mean_arrival_$corner"
    }
  }
  return $insertion
}

# Figures of the clock tree: mean arrival of each column and of the slice clock pins
# against their target, and the widest distance of a port register from the mean of its
# clock, at each corner.
proc report_clocks {stage} {
  set block [ord::get_db_block]
  set insertion [slice_insertion]
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "qpe_slice"} {
      lappend slices $inst
    }
  }
  set slice_west [tcl::mathfunc::min {*}[lmap inst $slices {[$inst getBBox] xMin}]]
  set slice_east [tcl::mathfunc::max {*}[lmap inst $slices {[$inst getBBox] xMax}]]

  set port_registers {}
  foreach port [all_inputs -no_clocks] {
    foreach cell [get_fanout -from $port -endpoints_only -flat -only_cells] {
      dict set port_registers [get_full_name $cell] 1
    }
  }
  foreach port [all_outputs] {
    foreach cell [get_fanin -to $port -startpoints_only -flat -only_cells] {
      dict set port_registers [get_full_name $cell] 1
    }
  }

  sta::worst_slack -max
  set groups {west {} east {} db {}}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set clock_pin [$inst findITerm CLK]
    if {[$master isBlock] || [string match ICG* [$master getName]] || $clock_pin eq "NULL"} {
      continue
    }
    set times [::clock_arrival::at_vertex [lindex [[sta::find_pin [$inst getName]/CLK] vertices] 0] rise]
    if {[dict exists $times $::db_clock]} {
      set side db
    } elseif {[dict exists $times $::core_clock]} {
      set side [expr {[lindex [$inst getLocation] 0] < ($slice_west + $slice_east) / 2 ? "west" : "east"}]
    } else {
      continue
    }
    dict lappend groups $side [list [$inst getName]/CLK [dict exists $port_registers [string map {\\ ""} [$inst getName]]]]
  }

  set file [open $::reports/${stage}_clock.txt w]
  foreach corner {SS FF} {
    set mean [mean_clock_arrival $::core_clock $corner]
    set db_mean [mean_clock_arrival $::db_clock $corner]
    puts $file [format "mean_arrival_%s %.1f" $corner $mean]
    foreach side {west east} {
      puts $file [format "column_%s_%s %.1f" $side $corner [mean_arrival [lmap item [dict get $groups $side] {lindex $item 0}] $corner]]
    }
    foreach inst $slices {
      puts $file [format "slice_pin_%s_%s %.1f" [$inst getName] $corner [arrival [$inst getName]/core_clk $corner]]
    }
    puts $file [format "slice_pin_target_%s %.1f" $corner [expr {$mean - [dict get $insertion $corner]}]]
    foreach side {west east db} {
      set clock [expr {$side eq "db" ? $::db_clock : $::core_clock}]
      set center [expr {$side eq "db" ? $db_mean : $mean}]
      set widest 0.0
      foreach item [dict get $groups $side] {
        lassign $item pin on_port
        if {$on_port} {
          set widest [expr {max($widest, abs([arrival $pin $corner $clock] - $center))}]
        }
      }
      puts $file [format "port_skew_%s_%s %.1f" $side $corner $widest]
    }
  }
  close $file
  puts [exec cat $::reports/${stage}_clock.txt]
}
