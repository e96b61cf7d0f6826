source $::env(FLOW_DIR)/corners_top.tcl
read_sdc constraints/$design.func.sdc

set block [ord::get_db_block]
set core_net [[$block findBTerm $core_clock] getNet]
set db_net [[$block findBTerm $db_clock] getNet]

# SLICE INSERTION
# The trunk is balanced so that a slice pin leads the top's registers by the slice's own
# insertion.
set insertion [slice_insertion]
puts "cts: slice insertion [dict get $insertion SS] ps at SS, [dict get $insertion FF] ps at FF"

# SCAN ENABLE
# The functional SDC holds scan_en at 0, so placement left its net unbuffered.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
detailed_placement

# SINKS
proc center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

set slice_pins {}
set sram_pins {}
foreach iterm [concat [$core_net getITerms] [$db_net getITerms]] {
  set master [[$iterm getInst] getMaster]
  if {[$master getName] eq "qpe_slice"} {
    lappend slice_pins $iterm
  } elseif {[$master isBlock]} {
    lappend sram_pins $iterm
  }
}
set slice_west [tcl::mathfunc::min {*}[lmap pin $slice_pins {[[$pin getInst] getBBox] xMin}]]
set slice_east [tcl::mathfunc::max {*}[lmap pin $slice_pins {[[$pin getInst] getBBox] xMax}]]

# Registers by column, and whether a clock gate drives them.
set sinks {west {} east {}}
set registers {west {} east {} db {}}
set gates {west {} east {} db {}}
foreach iterm [$core_net getITerms] {
  if {$iterm in $slice_pins || $iterm in $sram_pins} {
    continue
  }
  # The placer may put a register into a channel's mouth. One within 20 um of a column
  # joins that column's branch.
  lassign [center $iterm] x y
  set reach [expr {20 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  if {$x < $slice_west + $reach} {
    set side west
  } elseif {$x > $slice_east - $reach} {
    set side east
  } else {
    error "cts: [[$iterm getInst] getName] lies between the columns"
  }
  dict lappend sinks $side $iterm
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set flops {}
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$load isClocked]} {
        lappend flops [$load getInst]
      }
    }
    dict set gates $side $inst $flops
  } else {
    dict lappend registers $side $inst
  }
}
foreach iterm [$db_net getITerms] {
  if {[$iterm isClocked] && ![[[$iterm getInst] getMaster] isBlock]} {
    dict lappend registers db [$iterm getInst]
  }
}
foreach iterm [concat $slice_pins $sram_pins] {
  $iterm disconnect
}
foreach side {west east} {
  foreach iterm [dict get $sinks $side] {
    $iterm disconnect
  }
}
puts [format "cts: west %d sinks, east %d sinks, %d slices, %d SRAM clock pins" \
  [llength [dict get $sinks west]] [llength [dict get $sinks east]] [llength $slice_pins] [llength $sram_pins]]

# TRUNK
# The port drives a root buffer beside the pin, whose wire runs down the west column to a
# hub midway between the two slice channels. From the hub one leg runs along each channel
# to the facing pair of slice clock pins, and a third buffer feeds both column branches.
# The east branch crosses the die in the plain channel between slices 1 and 2.
proc clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block net_$name]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

proc repeat_line {name master input x0 x1 y spacing} {
  set count [expr {int(ceil(abs($x1 - $x0) / $spacing))}]
  set net $input
  for {set i 1} {$i < $count} {incr i} {
    set net [clock_buffer ${name}_$i $master [expr {$x0 + ($x1 - $x0) * $i / $count}] $y $net]
  }
  return $net
}

set located {}
foreach pin $slice_pins {
  lassign [center $pin] x y
  lappend located [list $pin [um $x] [um $y]]
}
set located [lsort -real -index 2 $located]
set legs {}
foreach {first second} $located {
  lappend legs [list $first $second [expr {([lindex $first 2] + [lindex $second 2]) / 2.0}]]
}
set hub_y [expr {([lindex $legs 0 2] + [lindex $legs end 2]) / 2.0}]
set column_x [expr {[um $slice_west] - $trunk_inset}]

set port_box [[lindex [[$block findBTerm $core_clock] getBPins] 0] getBBox]
set root_net [clock_buffer clock_root $trunk_buffer $column_x [um [$port_box yMin]] $core_net]
set hub_net [clock_buffer clock_hub $slice_buffer $column_x $hub_y $root_net]

set leg_heads {}
foreach leg $legs {
  set y [lindex $leg 2]
  set end_x [expr {[lindex $leg 0 1] - $trunk_inset}]
  set name clock_leg[llength $leg_heads]
  set start [clock_buffer $name $trunk_buffer $column_x $y $hub_net]
  lappend leg_heads $name
  set line [repeat_line $name $trunk_buffer $start $column_x $end_x $y $repeater_spacing]
  foreach item [lrange $leg 0 1] {
    lassign $item pin x pin_y
    set slice [[$pin getInst] getName]
    set net [clock_buffer clock_$slice $slice_buffer $end_x [expr {($y + $pin_y) / 2.0}] $line]
    $pin connect $net
  }
}

set columns_net [clock_buffer clock_columns $trunk_buffer $column_x [expr {$hub_y + 2.0}] $hub_net]
set branch(west) [clock_buffer clock_west $trunk_buffer [expr {$column_x - 2.0 * $trunk_inset}] $hub_y $columns_net]
set east_x [expr {[um $slice_east] + $trunk_inset}]
set east_start [clock_buffer clock_east $trunk_buffer $column_x [expr {$hub_y - 2.0}] $columns_net]
set east_line [repeat_line clock_east $trunk_buffer $east_start $column_x $east_x $hub_y $repeater_spacing]
set branch(east) [clock_buffer clock_east_root $trunk_buffer $east_x $hub_y $east_line]
foreach side {west east} {
  foreach iterm [dict get $sinks $side] {
    $iterm connect $branch($side)
  }
}
detailed_placement

# COLUMN AND DOORBELL TREES
# Each branch and each gated net gets a tree of its own, so the trunk above stays as
# built. The builder does not balance gated nets against the registers, which is done
# below.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set tree_nets [concat [list [$branch(west) getName] [$branch(east) getName] [$db_net getName]] $gated_nets]
estimate_parasitics -placement
clock_tree_synthesis -root_buf $tree_root_buffer -buf_list $tree_buffers -sink_clustering_enable \
  -repair_clock_nets -clk_nets [join $tree_nets " "]

# SRAM CLOCK PINS
# The builder would give the SRAMs a macro tree that arrives well ahead of the flops. Each
# SRAM gets a BUFx16f beside its clock pin instead, fed from the input of the nearest leaf
# buffer of ungated registers of its clock, so it is clocked at the depth of the flops.
proc leaf_buffers {registers} {
  set leaves {}
  foreach inst $registers {
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$driver ne "NULL" && $driver ne ""} {
      dict set leaves [$driver getInst] 1
    }
  }
  return [dict keys $leaves]
}

foreach pin $sram_pins {
  set clock [expr {[[$pin getMTerm] getName] eq "wclk" ? "db" : "core"}]
  set candidates [leaf_buffers [expr {$clock eq "db" ? [dict get $registers db] : [dict get $registers west]}]]
  lassign [center $pin] pin_x pin_y
  set best ""
  foreach leaf $candidates {
    lassign [[$leaf findITerm Y] getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $leaf $distance]
    }
  }
  if {$best eq ""} {
    error "cts: no leaf buffer for [[$pin getInst] getName]/[[$pin getMTerm] getName]"
  }
  set leaf [lindex $best 0]
  set sram [string map {\\ "" [ _ ] _ . _} [[$pin getInst] getName]]_[[$pin getMTerm] getName]
  set net [clock_buffer clock_$sram $sram_buffer [expr {[um $pin_x] + 2.0}] [um $pin_y] [[$leaf findITerm A] getNet]]
  $pin connect $net
  puts [format "cts: %s/%s fed beside %s, %.1f um away" [[$pin getInst] getName] [[$pin getMTerm] getName] \
    [$leaf getName] [um [lindex $best 1]]]
}
global_connect
detailed_placement

# BALANCE
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
source $::env(FLOW_DIR)/balance_top.tcl
set balance_estimate {estimate_parasitics -placement}
estimate_parasitics -placement
balance_columns

# Registers named in the settings get a clock buffer of their own on the west branch, so
# that they can lead their column.
set early 0
foreach {pattern lead} $early_registers {
  set found [lsearch -all -inline -regexp [lmap inst [dict get $registers west] {$inst getName}] $pattern]
  if {[llength $found] != 1} {
    error "cts: [llength $found] west registers match $pattern"
  }
  set inst [$block findInst [lindex $found 0]]
  set clock_pin [$inst findITerm CLK]
  $clock_pin disconnect
  lassign [$inst getLocation] x y
  $clock_pin connect [clock_buffer clock_early$early $early_buffer [um $x] [um $y] $branch(west)]
  incr early
}
balance_early
balance_legs $insertion
global_connect
detailed_placement

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean arrival at the registers, so the SDC is read again
# once the clocks are propagated.
read_sdc constraints/$design.func.sdc
estimate_parasitics -placement
report_clock_latency -clocks $core_clock
report_stage 6_cts_tree

# TIMING REPAIR
# Setup is repaired in functional mode. Hold is repaired with the shift enable free, so
# the scan paths get their buffers too. The margin of 10 ps is the slice's.
repair_timing -setup -repair_tns 100 -max_passes 10
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10
set_case_analysis 0 [get_ports scan_en]

detailed_placement
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_clocks 6_cts
report_stage 6_cts

write_db $out_dir/6_cts.odb.tmp
