source $::env(FLOW_DIR)/corners.tcl
read_sdc constraints/$design.func.sdc

set block [ord::get_db_block]
set clock_net [[$block findBTerm $core_clock] getNet]

# CLOCK GATE CLONES
# A gate with its own buffer tree below it made the tree builder balance gated against
# free branches coarsely (register arrivals spread over about 400 ps) and clocked the gate
# ahead of the registers that launch its enable. Each gate is split here into clones that
# drive at most 16 registers each with no buffer below them, placed at the centre of
# their registers. The clones then sit on the register tree as plain sinks.
# A group is also split while its registers spread over more than 20 um either way: with
# ICGx2 clones of 16 registers over up to 125 um, 1,459 of 6,569 clock pins missed the
# 60 ps slew limit at TT (runs/slice_route_2.rst). ICGx5 has the clock pin load of
# ICGx2 (2.19 fF) and drives 23 fF in 46 ps at TT where ICGx2 takes 104 ps.
set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_R]
set gate_fanout 16
set gate_spread [expr {20 * [[ord::get_db_block] getDbUnitsPerMicron]}]

proc split_sinks {sinks limit spread} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= 1 || ([llength $sinks] <= $limit && $width <= $spread && $height <= $spread)} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit $spread] \
    [split_sinks [lrange $sorted $half end] $limit $spread]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set clones 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {![$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set number 0
  foreach group [split_sinks $sinks $gate_fanout $gate_spread] {
    set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group]}]
    if {$number == 0} {
      set clone $gate
      $clone swapMaster $gate_master
    } else {
      set clone [odb::dbInst_create $block $gate_master "[$gate getName]_clone$number"]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated_net getName]_clone$number"]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
      foreach sink $group {
        [lindex $sink 0] disconnect
        [lindex $sink 0] connect $net
      }
      incr clones
    }
    $clone setLocation [expr {$x - [$gate_master getWidth] / 2}] [expr {$y - [$gate_master getHeight] / 2}]
    $clone setPlacementStatus PLACED
    incr number
  }
}
puts "cts: [llength $gates] clock gates, $clones clones added"
detailed_placement

# SCAN ENABLE
# The functional SDC holds scan_en at 0, so placement left its net of several thousand
# loads unbuffered. The enable is freed for this repair, which buffers that net.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -slew_margin 20
detailed_placement

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own that arrives well ahead
# of the flops and costs hold buffers on every SRAM input. Their clock pins leave the net
# here and join a register leaf once the tree stands.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {[$pin getNet] ne $clock_net} {
    error "cts: [$inst getName] is not clocked straight from $core_clock"
  }
  $pin disconnect
  lappend sram_clocks $pin
}
puts "cts: [llength $sram_clocks] SRAM clock pins held off the tree"

# CLOCK TREE
estimate_parasitics -placement
# Only the root net gets a tree, so nothing is buffered below the clones, and the clones
# count as plain sinks without an insertion delay. Their registers then come one gate
# delay after the free ones (about 60 ps at SS), which the enable paths need, since the
# longest of them (post allocation into the record write buffers) has about 1,100 ps of
# logic.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -sink_clustering_enable -repair_clock_nets -clk_nets $core_clock -no_insertion_delay

# SRAMS ONTO THE REGISTER TREE
# An SRAM near an ungated leaf gets a buffer beside its clock pin, fed from the leaf's own
# input, so it is clocked at the depth of the flops. The SRAM clock pin is 25 fF, as much
# as 40 flops, so that buffer is a BUFx16f. The banks at the
# east end have only gated flops around them and the nearest leaf lies 60 to 130 um away.
# Hung on such a leaf input they came 130 ps late and hold repair ran out of buffers
# (RSZ-0060 at 7,943), so they share a branch buffer fed two levels further up instead.
proc ungated {inst clock_net} {
  while {1} {
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL"} {
      return 0
    }
    if {$input eq $clock_net} {
      return 1
    }
    set driver [$input getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      return 0
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
  }
}

proc nearest {leaves x y} {
  set best ""
  foreach leaf $leaves {
    set distance [expr {abs([lindex $leaf 1] - $x) + abs([lindex $leaf 2] - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list [lindex $leaf 0] $distance]
    }
  }
  return $best
}

proc feeder {inst} {
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {$driver eq "NULL" || $driver eq ""} {
    return $inst
  }
  return [$driver getInst]
}

proc clock_buffer {block master name x y feed loads} {
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  set net [odb::dbNet_create $block clknet_[string range $name 7 end]]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach load $loads {
    $load connect $net
  }
  return $buffer
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set flops 0
  foreach iterm [$net getITerms] {
    set sink [[$iterm getInst] getMaster]
    if {[$iterm isClocked] && ![$sink isBlock] && ![string match ICG* [$sink getName]]} {
      incr flops
    }
  }
  if {$flops > 0 && [ungated $inst $clock_net]} {
    lassign [[$inst findITerm Y] getAvgXY] found x y
    lappend leaves [list $inst $x $y]
  }
}
puts "cts: [llength $leaves] ungated register leaves"

set dbu [$block getDbUnitsPerMicron]
set offset [expr {2 * $dbu}]
set near [expr {20 * $dbu}]
set strong [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]
set far {}
foreach pin $sram_clocks {
  set sram [$pin getInst]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set macro_box [$sram getBBox]
  set outward [expr {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? -$offset : $offset}]
  set name [string map {\\ "" [ _ ] _ . _} [$sram getName]]
  lassign [nearest $leaves $pin_x $pin_y] leaf distance
  if {$leaf eq ""} {
    error "cts: no register leaf for [$sram getName]"
  }
  if {$distance > $near} {
    lappend far [list $pin [expr {$pin_x + $outward}] $pin_y $name]
    continue
  }
  clock_buffer $block $strong clkbuf_sram_$name [expr {$pin_x + $outward}] $pin_y \
    [[$leaf findITerm A] getNet] [list $pin]
  puts [format "cts: %s fed beside %s, %.1f um away" [$sram getName] [$leaf getName] [expr {double($distance) / $dbu}]]
}

if {[llength $far]} {
  set center_x [expr {[tcl::mathop::+ {*}[lmap item $far {lindex $item 1}]] / [llength $far]}]
  set center_y [expr {[tcl::mathop::+ {*}[lmap item $far {lindex $item 2}]] / [llength $far]}]
  lassign [nearest $leaves $center_x $center_y] leaf distance
  set source [feeder [feeder $leaf]]
  set feed [[$source findITerm A] getNet]
  set branch [clock_buffer $block $strong clkbuf_sram_branch \
    $center_x [expr {$center_y - 4 * $dbu}] $feed {}]
  set branch_net [[$branch findITerm Y] getNet]
  foreach item $far {
    lassign $item pin x y name
    clock_buffer $block $strong clkbuf_sram_$name $x $y $branch_net [list $pin]
    puts "cts: [[$pin getInst] getName] on the branch fed from [$feed getName]"
  }
}
global_connect
detailed_placement

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean arrival at the registers, so the SDC is read again
# once the clocks are propagated.
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
estimate_parasitics -placement
report_clock_latency -clocks $core_clock
report_stage 6_cts_tree

# TIMING REPAIR
# Setup is repaired in functional mode. Hold is repaired with the shift enable free, so
# the scan paths through SI get their buffers too, since shift differs only in its slower
# clock, which hold does not see. The hold margin of 10 ps covers the 4
# to 6 ps by which hold inside a slice reads worse in flat timing of the top, and the gap
# between estimated and extracted wires.
# Shift mode gives the inputs no early delay where the functional SDC gives 20 ps
# (constraints/qpe_slice.shift.sdc), so hold is repaired against that; the port paths
# missed hold in shift mode at sign-off by up to 26.5 ps before.
repair_timing -setup -repair_tns 100 -max_passes 10
unset_case_analysis [get_ports scan_en]
source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival $core_clock] -min 0 [all_inputs -no_clocks]
repair_timing -hold -hold_margin 10
set_case_analysis 0 [get_ports scan_en]

detailed_placement
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
report_clock_latency -clocks $core_clock
report_clock_skew -setup
report_clock_skew -hold
set latency [open $reports/6_cts_clock.txt w]
foreach corner {SS FF} {
  puts $latency [format "mean_arrival_%s %.1f" $corner [mean_clock_arrival $core_clock $corner]]
}
close $latency
report_stage 6_cts

write_db $out_dir/6_cts.odb.tmp
