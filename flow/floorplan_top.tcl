source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/pins.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set row_height 0.27

# SCAN FLOPS
set swapped [swap_scan_flops $block [[$block findBTerm scan_en] getNet]]
puts "scan: $swapped flops replaced by SDFH"

# MACROS BY NAME
proc find_macro {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] macros match $pattern"
  }
  return [lindex $found 0]
}
proc size_um {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

set record [find_macro $block $record_pattern]
set fifos {}
foreach pattern $fifo_patterns {
  lappend fifos [find_macro $block $pattern]
}
set slices {}
foreach {name orientation} $slice_order {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "floorplan: no slice instance $name"
  }
  lappend slices $inst $orientation
}
lassign [size_um [lindex $slices 0]] slice_width slice_height
lassign [size_um $record] record_width record_height
lassign [size_um [lindex $fifos 0]] fifo_width fifo_height

# OUTLINE
# Column widths grow with the channel c as aspect x (2 margin + 4 slice + 3 c) - 2 margin
# - slice width. The narrowest channel that gives both columns their minimum is used.
set west_min [expr {$record_width + 2 * $macro_halo + $west_logic}]
set east_min [expr {$macro_halo + $east_logic}]
# Each slice after the first may lose up to 0.256 um to its track alignment.
set fixed_height [expr {2 * $core_margin + 4 * $slice_height + 3 * 0.256}]
set channel [expr {($west_min + $east_min + 2 * $core_margin + $slice_width - $aspect_ratio * $fixed_height) \
  / (3 * $aspect_ratio)}]
set channel [expr {max($min_channel, ceil($channel / $row_height) * $row_height)}]
if {$channel > $max_channel} {
  error [format "floorplan: slices of %.2f x %.2f um need %.2f um channels for a 2:1 outline" \
    $slice_width $slice_height $channel]
}
set die_height [expr {$fixed_height + 3 * $channel}]
set die_width [expr {$aspect_ratio * $die_height}]
set core_width [expr {$die_width - 2 * $core_margin}]
set spare [expr {$core_width - $slice_width - $west_min - $east_min}]
set west_width [expr {$west_min + 0.7 * $spare}]
set east_width [expr {$core_width - $slice_width - $west_width}]
puts [format "outline: %.2f x %.2f um, channels %.2f um, west column %.2f um, east column %.2f um" \
  $die_width $die_height $channel $west_width $east_width]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# SLICES
# The slice's signal pins sit on its own M4 tracks (0.048 um pitch, 0.012 um offset) and
# its clock pin on an M5 track (0.048 um pitch). An R0 copy keeps them on the top's tracks
# when its origin is a multiple of 0.048 um in both axes. A mirrored copy puts a pin at
# y + height - local y, so its origin must sit 2 x 0.012 - height modulo 0.048 um. The x
# origin is also a multiple of the 0.054 um site, so 0.432 um in all.
set x [expr {floor(($core_margin + $west_width) / 0.432) * 0.432}]
set top_edge [expr {double([[$block getCoreArea] yMax]) / $dbu}]
set slice_height_dbu [[[lindex $slices 0] getMaster] getHeight]
set track_dbu [expr {round(0.048 * $dbu)}]
set mirror_dbu [expr {((2 * round(0.012 * $dbu) - $slice_height_dbu) % $track_dbu + $track_dbu) % $track_dbu}]
foreach {inst orientation} $slices {
  set y_dbu [expr {int(floor(($top_edge - $slice_height) / 0.192)) * round(0.192 * $dbu)}]
  if {$orientation eq "MX"} {
    set y_dbu [expr {$y_dbu - (($y_dbu - $mirror_dbu) % $track_dbu + $track_dbu) % $track_dbu}]
  }
  set y [expr {double($y_dbu) / $dbu}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  set top_edge [expr {$y - $channel}]
}

# Every slice signal pin must land on a track of its own layer, or the router finds no
# access to it (DRT-0073).
set off_track {}
foreach {inst orientation} $slices {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set box [$iterm getBBox]
    set grid [$block findTrackGrid $layer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      set tracks [$grid getGridY]
    } else {
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      set tracks [$grid getGridX]
    }
    if {[lsearch -integer -sorted $tracks $centre] < 0} {
      lappend off_track "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $off_track]} {
  error "floorplan: [llength $off_track] slice pins off the top's tracks, [lindex $off_track 0] first"
}

# WEST COLUMN MACROS
# The error record stands at the north end, the FIFO memories at the south end. Their
# origins are kept on the 0.192 um grid so that the M4 pins stay on track.
set core_top [expr {double([[$block getCoreArea] yMax]) / $dbu}]
place_macro -macro_name [$record getName] -orientation MY -exact \
  -location [list $core_margin [expr {floor(($core_top - $record_height) / 0.192) * 0.192}]]
set y [expr {ceil($core_margin / 0.192) * 0.192}]
foreach inst $fifos {
  place_macro -macro_name [$inst getName] -orientation MY -exact -location [list $core_margin $y]
  set y [expr {ceil(($y + $fifo_height + 2 * $macro_halo) / 0.192) * 0.192}]
}

# ROWS AND TAPS
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y [expr {2 * $row_height}] \
  -row_min_width $min_row_width

# The rows between the two FIFO memories are removed with their taps. The memories' grid
# keeps its vias out of their halos, so cells there hung on rails that reach a strap only
# east of the memories, and port buffers placed there read 2.7% of drop.
foreach lower [lrange $fifos 0 end-1] upper [lrange $fifos 1 end] {
  set floor [[$lower getBBox] yMax]
  set ceiling [[$upper getBBox] yMin]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $floor || [$box yMax] > $ceiling || [$box xMin] >= [[$lower getBBox] xMax]} {
      continue
    }
    foreach inst [$block getInsts] {
      set cell [$inst getBBox]
      if {[$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax] && [$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax]} {
        odb::dbInst_destroy $inst
      }
    }
    puts [format "floorplan: row %s removed (%.2f to %.2f um)" [$row getName] [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
    odb::dbRow_destroy $row
  }
}

# PINS
constrain_pin_edges $block $west_pins $east_pins $fixed_pins
place_pins -hor_layers $pin_layers -ver_layers $vertical_pin_layers \
  -min_distance 2 -min_distance_in_tracks

# REPORT
report_design_area
write_db $out_dir/2_floorplan.odb.tmp
