source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/pins.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

# SCAN FLOPS
set swapped [swap_scan_flops $block [[$block findBTerm scan_en] getNet]]
puts "scan: $swapped flops replaced by SDFH"

# CORE SIZE
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Taps: one every 50 um of each row (25 um, staggered between rows), plus two end caps on
# each row segment. The band rows are whole, the rows beside the macros are cut into one
# segment per channel or region.
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_R]
set tap_area [expr {double([$tap_master getWidth]) * [$tap_master getHeight] / ($dbu * $dbu)}]
set rows [expr {round($core_height / $row_height)}]
set band_rows [expr {round($band_height / $row_height)}]
set segments [llength [lsearch -all -regexp $slots {^(channel|region)}]]
set core_width 100.0
for {set pass 0} {$pass < 3} {incr pass} {
  set taps [expr {$rows * $core_width / 50.0 + 2 * ($band_rows + ($rows - $band_rows) * $segments)}]
  set needed [expr {$cell_area * $placement_growth + $macro_area + $taps * $tap_area}]
  set core_width [expr {$needed / ($target_utilization * $core_height)}]
}

# SLOTS
# Banks and channels have fixed widths, and the regions share the rest by their weights.
# A region never falls under the tap rule's 14 um of row plus its keep-outs and the snap
# of both row ends to the site.
set macro_width [expr {[[[lindex $macros 0] getMaster] getWidth] / double($dbu)}]
set fixed 0.0
foreach slot $slots {
  switch [lindex $slot 0] {
    bank    { set fixed [expr {$fixed + $macro_width}] }
    channel { set fixed [expr {$fixed + $pin_channel}] }
  }
}
set min_region [expr {$min_row_width + 2 * $macro_halo + 2 * $site_width}]
puts [format "core: cells %.0f um2 (x %.2f), macros %.0f um2, taps about %.0f um2, %.2f um wide by area, %.3f um frozen" \
  $cell_area $placement_growth $macro_area [expr {$taps * $tap_area}] $core_width $frozen_core_width]
set core_width $frozen_core_width
set spare [expr {$core_width - $fixed}]
set region_width {}
foreach slot $slots {
  if {[lindex $slot 0] eq "region"} {
    set width [expr {max($min_region, $spare * [lindex $slot 2])}]
    dict set region_width [lindex $slot 1] [expr {floor($width / $site_width + 1e-6) * $site_width}]
  }
}

# The sites left over by rounding go to the widest region.
set left [expr {$core_width - $fixed - [tcl::mathop::+ {*}[dict values $region_width]]}]
if {$left < -1e-6} {
  error [format "floorplan: the regions need %.3f um more than the frozen core width" [expr {-$left}]]
}
set widest [lindex [lsort -real -decreasing -stride 2 -index 1 $region_width] 0]
dict set region_width $widest [expr {[dict get $region_width $widest] + $left}]
puts [format "core: %.3f x %.2f um" $core_width $core_height]

# OUTLINE
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# MACROS
# Each bank is found by its group's name pattern, and its index is the last number in
# its instance name.
set banks {}
foreach inst $macros {
  set name [$inst getName]
  set found 0
  foreach {group pattern} $macro_groups {
    if {[regexp -nocase $pattern $name] && [regexp {(\d+)\D*$} $name -> index]} {
      if {[dict exists $banks $group $index]} {
        error "floorplan: $name and [[dict get $banks $group $index] getName] are both $group bank $index"
      }
      dict set banks $group $index $inst
      set found 1
      break
    }
  }
  if {!$found} {
    error "floorplan: macro $name matches no bank group"
  }
}

set x $core_margin
set macro_y [expr {$core_margin + $band_height}]
set placed 0
foreach slot $slots {
  lassign $slot kind name index orientation
  switch $kind {
    region  { set x [expr {$x + [dict get $region_width $name]}] }
    channel { set x [expr {$x + $pin_channel}] }
    bank {
      if {![dict exists $banks $name $index]} {
        error "floorplan: no macro for $name bank $index"
      }
      set inst [dict get $banks $name $index]
      place_macro -macro_name [$inst getName] -location [list $x $macro_y] -orientation $orientation
      puts "macro: $name $index [$inst getName] at $x $macro_y $orientation"
      set x [expr {$x + $macro_width}]
      incr placed
    }
  }
}
if {$placed != [llength $macros]} {
  error "floorplan: [llength $macros] macros in the netlist, $placed slots in the plan"
}

# ROWS AND TAPS
# Rows are cut by the keep-out around each macro, and pieces shorter than 14 um are
# dropped because they would get no tap.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y [expr {2 * $row_height}] \
  -row_min_width $min_row_width

# PINS
constrain_pin_edges $block $west_pins $east_pins [list $core_clock]

# The clock enters at mid-length on the south edge, which faces the shared channel. The
# pin is as wide as an M5 wire: a 48 nm pin is not a width of M5's table, so the top's
# router found no access to it, and its wire made the merged metal bend (M5.AUX.3).
place_pin -pin_name $core_clock -layer $clock_pin_layer -pin_size {0.024 0.5} \
  -location [list [expr {$die_width / 2}] 0] -force_to_die_boundary
place_pins -hor_layers $pin_layers -ver_layers $clock_pin_layer \
  -min_distance 2 -min_distance_in_tracks

# REPORT
report_design_area
write_db $out_dir/2_floorplan.odb.tmp
