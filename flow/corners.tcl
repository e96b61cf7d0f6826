source $::env(FLOW_DIR)/$::env(DESIGN).tcl
set platform $::env(PLATFORM_DIR)
set lib_dir $::env(LIB_DIR)
set out_dir $::env(OUT_DIR)
set reports $out_dir/reports

# LIBERTY
# The back end repairs setup at SS and hold at FF in one session. The SRAM has a typical
# view only, so that view serves both corners.
suppress_message STA 1212
define_corners SS FF
foreach corner {SS FF} {
  foreach vt {RVT LVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    foreach family {INVBUF_%s_%s_nldm_220122 SIMPLE_%s_%s_nldm_211120 AO_%s_%s_nldm_211120 OA_%s_%s_nldm_211120} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_[format $family $vt $corner].lib
    }
  }
  read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
}

read_db $::env(INPUT_DB)

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
source $platform/setRC.tcl
set_routing_layers -signal $routing_layers -clock $clock_routing_layers

# Clock wires are estimated on M5 (19 ohm/um) instead of the platform's 51 ohm/um
# blend, which made the tree look slower than it routes.
set_wire_rc -clock -layer M5

# STAGE REPORT
# WNS and TNS at SS, worst hold at FF, cells and area.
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
