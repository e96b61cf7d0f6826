source $::env(FLOW_DIR)/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# CONSTRAINTS THAT MATCH NOTHING
# The SDC is read again with its messages captured. Any warning or error from the timer
# while reading it (an object not found, a bad option) fails.
set sdc_file $::env(SDC)
tee -file $out_dir/ci_sdc.log -quiet [list read_sdc $sdc_file]
set sdc_log [read [open $out_dir/ci_sdc.log]]
foreach line [split $sdc_log "\n"] {
  if {[regexp {\[(WARNING|ERROR) STA-\d+\]} $line]} {
    lappend failures "sdc: $line"
  }
}

# UNCONSTRAINED ENDPOINTS
check_setup -unconstrained_endpoints -verbose > $out_dir/ci_unconstrained.log
set unconstrained [read [open $out_dir/ci_unconstrained.log]]
foreach line [split $unconstrained "\n"] {
  if {[string trim $line] ne ""} {
    lappend failures "unconstrained: [string trim $line]"
  }
}

# MACRO PLACEMENT
# Each macro is fixed, inside the core, on the manufacturing grid, in an orientation that
# the floorplan allows, and overlaps no other macro.
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro: $name is [$inst getPlacementStatus], not fixed"
  }
  if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
    lappend failures "macro: $name lies outside the core"
  }
  lassign [$inst getOrigin] origin_x origin_y
  if {$origin_x % $grid || $origin_y % $grid} {
    lappend failures "macro: $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni $macro_orientations} {
    lappend failures "macro: $name has orientation [$inst getOrient]"
  }
  foreach {other other_box} $boxes {
    lassign $other_box u0 v0 u1 v1
    if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
      lappend failures "macro: $name overlaps $other"
    }
  }
  lappend boxes $name [list $x0 $y0 $x1 $y1]
}
if {![llength $boxes]} {
  lappend failures "macro: the database holds no macro"
}

# SUPPLIES
# Every supply pin of every instance is on a net of its own kind, and the grid of both
# nets is one piece that reaches its block pins. Cells are not yet legal after global
# placement, so their rail contact is left to the check after detailed placement.
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_pins
      if {$open_pins <= 10} {
        lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open_pins > 10} {
  lappend failures "supply: [expr {$open_pins - 10}] more supply pins off their nets"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "supply: $net $message"
  }
}

# VERDICT
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "ci checks: [llength $failures] failures"
  exit 1
}
puts "ci checks: constraints, endpoints, macros and supplies pass"
