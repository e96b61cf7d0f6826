set corner $::env(CORNER)
set top_run [expr {[info exists ::env(TOP_RUN)] ? $::env(TOP_RUN) : "build/signoff/qpe_top"}]
set slice_run [expr {[info exists ::env(SLICE_RUN)] ? $::env(SLICE_RUN) : "build/signoff/qpe_slice"}]
set lib_dir [expr {[info exists ::env(LIB_DIR)] ? $::env(LIB_DIR) : "build/libs"}]
set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/checks/clock_report_$corner.txt"}]
set slices {u_slice0 u_slice1 u_slice2 u_slice3}

proc fail {message} {
  puts "FAIL: clock report $::corner: $message"
  exit 1
}

# INPUTS
set libraries {}
foreach vt {RVT LVT} {
  lappend libraries $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  foreach family {INVBUF_%s_%s_nldm_220122 SIMPLE_%s_%s_nldm_211120 AO_%s_%s_nldm_211120 OA_%s_%s_nldm_211120} {
    lappend libraries $lib_dir/asap7sc7p5t_[format $family $vt $corner].lib
  }
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeram7_2048x39} {
  lappend libraries $lib_dir/$macro.lib
}
set top_netlist $top_run/layout/final.v
set slice_netlist $slice_run/layout/final.v
set top_spef $top_run/parasitics/$corner.spef
set slice_spef $slice_run/parasitics/$corner.spef
set sdc constraints/qpe_top.func.sdc
foreach file [concat $libraries $top_netlist $slice_netlist $top_spef $slice_spef $sdc] {
  if {![file isfile $file]} {
    fail "$file is missing"
  }
}

# LIBERTY AND NETLISTS
suppress_msg 1212
foreach library $libraries {
  read_liberty $library
}
read_verilog $slice_netlist
read_verilog $top_netlist
if {![link_design -no_black_boxes qpe_top]} {
  fail "qpe_top does not link"
}

# PARASITICS
# Each copy of the slice gets the slice's own SPEF under its instance.
proc read_parasitics {file args} {
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
  sta::redirect_string_begin
  set failed [catch {read_spef {*}$args $file} message]
  set log [sta::redirect_string_end]
  sta::set_path_divider /
  if {$failed} {
    fail "read_spef $file: $message"
  }
  if {[llength [lsearch -all [split $log "\n"] {*not found*}]]} {
    fail "names of $file were not found in the netlist"
  }
}
read_parasitics $top_spef
foreach slice $slices {
  read_parasitics $slice_spef -path $slice
}

# CONSTRAINTS
# The functional SDC as sign-off reads it, with its derates and the driving cell on the
# clock ports.
set ::clock_tree_built 1
read_sdc $sdc
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
sta::worst_slack_cmd max
sta::worst_slack_cmd min

# ARRIVALS
# Rise arrival of a clock at a pin as {clock early late}. A pin's arrival is taken
# midway between its early and late arrival, as sign-off takes it for the port budgets.
# Every sink in this design is clocked on the rising edge through buffers and gates.
proc arrival {pin} {
  set clock ""
  set times {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name]} {
        continue
      }
      if {$clock ne "" && $name ne $clock} {
        fail "[get_full_name $pin] is reached by $clock and $name"
      }
      set clock $name
      lappend times [sta::time_sta_ui [$path arrival]]
    }
    $paths finish
  }
  if {![llength $times]} {
    fail "no clock reaches [get_full_name $pin]"
  }
  return [list $clock [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

proc owner {name} {
  set first [lindex [split $name /] 0]
  return [expr {$first in $::slices ? $first : "top"}]
}

# SINKS
# Registers, SRAM clock pins and clock gates, by level and clock. Early and late keep the
# extremes of each group.
set kinds {SDFH* register fake* SRAM ICG* gate}
proc add {key early late} {
  lappend ::sinks($key) [expr {($early + $late) / 2}]
  if {![info exists ::earliest($key)] || $early < $::earliest($key)} {
    set ::earliest($key) $early
  }
  if {![info exists ::latest($key)] || $late > $::latest($key)} {
    set ::latest($key) $late
  }
}

set iterator [sta::leaf_instance_iterator]
while {[$iterator has_next]} {
  set instance [$iterator next]
  set cell [$instance liberty_cell]
  if {$cell eq "NULL"} {
    fail "[get_full_name $instance] has no Liberty view"
  }
  set kind ""
  foreach {pattern label} $kinds {
    if {[string match $pattern [get_name $cell]]} {
      set kind $label
    }
  }
  if {$kind eq ""} {
    continue
  }
  set pins [$instance pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    set port [$pin liberty_port]
    if {$port eq "NULL" || [$port name] ni {CLK clk rclk wclk}} {
      continue
    }
    lassign [arrival $pin] clock early late
    set level [owner [get_full_name $pin]]
    if {$level eq "top"} {
      add $clock,top,$kind $early $late
    } else {
      add $clock,slice,$kind $early $late
      add $clock,$level,$kind $early $late
    }
  }
  $pins finish
}
$iterator finish

# CLOCK PINS
# The first cell inputs behind a clock port or a slice's core_clk pin.
proc entry {pin level} {
  set found {}
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[$other is_load] && [$other is_leaf] && [owner [get_full_name $other]] eq $level} {
      lappend found $other
    }
  }
  $iterator finish
  if {![llength $found]} {
    fail "no cell input behind [get_full_name $pin]"
  }
  return $found
}

foreach clock {core_clk db_clk} {
  foreach pin [entry [sta::get_port_pin [get_ports $clock]] top] {
    add $clock,port,entry {*}[lrange [arrival $pin] 1 2]
  }
}
foreach slice $slices {
  set first {}
  foreach pin [entry [get_pins $slice/core_clk] $slice] {
    lassign [arrival $pin] clock early late
    add core_clk,slice,entry $early $late
    lappend first [expr {($early + $late) / 2}]
  }
  set pin_arrival($slice) [tcl::mathfunc::min {*}$first]
}

# Each slice register against its own slice's clock pin, as the slice's view gives it.
foreach slice $slices {
  foreach time $sinks(core_clk,$slice,register) {
    lappend sinks(core_clk,inside,register) [expr {$time - $pin_arrival($slice)}]
  }
}

# REPORT
proc row {file clock label key} {
  set values $::sinks($key)
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  set early [expr {[info exists ::earliest($key)] ? [format %.1f $::earliest($key)] : "-"}]
  set late [expr {[info exists ::latest($key)] ? [format %.1f $::latest($key)] : "-"}]
  puts $file [format "%-9s %-30s %6d %9s %9.1f %9.1f %9.1f %9s" $clock $label [llength $values] $early \
    [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values] $late]
}

set file [open $out w]
puts $file "corner $corner: qpe_top with four qpe_slice flat, sign-off parasitics, $sdc"
puts $file "arrival of the rising edge in ps, each pin midway between its early and late arrival"
puts $file [format "%-9s %-30s %6s %9s %9s %9s %9s %9s" clock sinks count earliest min mean max latest]
foreach clock {core_clk db_clk} {
  row $file $clock "clock port, first cell input" $clock,port,entry
  foreach group [concat top slice $slices] {
    foreach kind {register SRAM gate} {
      if {[info exists sinks($clock,$group,$kind)]} {
        row $file $clock "$group ${kind}s" $clock,$group,$kind
      }
    }
  }
  if {$clock eq "core_clk"} {
    row $file $clock "slice clock pins" core_clk,slice,entry
    row $file $clock "slice registers from the pin" core_clk,inside,register
  }
}
close $file
puts [exec cat $out]
puts "PASS clock report $corner"
