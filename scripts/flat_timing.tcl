set mode $::env(MODE)
set corner $::env(CORNER)
set top_run [expr {[info exists ::env(TOP_RUN)] ? $::env(TOP_RUN) : "build/signoff/qpe_top"}]
set slice_run [expr {[info exists ::env(SLICE_RUN)] ? $::env(SLICE_RUN) : "build/signoff/qpe_slice"}]
set lib_dir [expr {[info exists ::env(LIB_DIR)] ? $::env(LIB_DIR) : "build/libs"}]
set out_dir [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : "build/checks/flat_timing"}]
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
set name "flat timing $mode $corner"

proc fail {message} {
  puts "FAIL: $::name: $message"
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
# The SRAMs have a typical view only, which serves both corners.
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeram7_2048x39} {
  lappend libraries $lib_dir/$macro.lib
}
set top_netlist $top_run/layout/final.v
set slice_netlist $slice_run/layout/final.v
set top_spef $top_run/parasitics/$corner.spef
set slice_spef $slice_run/parasitics/$corner.spef
set sdc constraints/qpe_top.$mode.sdc

foreach file [concat $libraries $top_netlist $slice_netlist $top_spef $slice_spef $sdc] {
  if {![file isfile $file]} {
    fail "$file is missing"
  }
}
file mkdir $out_dir

# LIBERTY
# The kit's SIMPLE libraries carry timing groups on output pins, which OpenSTA ignores.
suppress_msg 1212
foreach library $libraries {
  read_liberty $library
}

# NETLISTS
read_verilog $slice_netlist
read_verilog $top_netlist
if {![link_design -no_black_boxes qpe_top]} {
  fail "qpe_top does not link"
}

set unlinked {}
set iterator [sta::leaf_instance_iterator]
while {[$iterator has_next]} {
  set instance [$iterator next]
  if {[$instance liberty_cell] eq "NULL"} {
    lappend unlinked "[get_full_name $instance] ([get_name [$instance cell]])"
  }
}
$iterator finish
if {[llength $unlinked]} {
  fail "[llength $unlinked] cells have no Liberty view, [lindex $unlinked 0] first"
}

# PARASITICS
# Each copy of the slice gets the slice's own SPEF under its instance. Warnings of names
# that the reader can't find are collected, since a lost net would be timed without wire.
proc read_parasitics {file args} {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
  sta::set_path_divider $divider
  sta::redirect_string_begin
  set failed [catch {read_spef {*}$args $file} message]
  set log [sta::redirect_string_end]
  sta::set_path_divider /
  if {$failed} {
    fail "read_spef $file: $message"
  }
  set lost [lsearch -all -inline [split $log "\n"] {*not found*}]
  if {[llength $lost]} {
    puts [join [lrange $lost 0 19] "\n"]
    fail "[llength $lost] names of $file were not found in the netlist"
  }
}

read_parasitics $top_spef
foreach slice $slices {
  read_parasitics $slice_spef -path $slice
}

# CONSTRAINTS
# The top's port budgets count from the mean clock arrival at its registers. Sign-off times
# the top with the slices and SRAMs as blocks, which that mean leaves out. Here the slices'
# registers are leaf cells, and they would pull the mean about 100 ps earlier, so they and
# the SRAMs are left out again each time the SDC loads the helpers that measure it.
rename source source_file
proc source {args} {
  set result [uplevel 1 [list source_file {*}$args]]
  if {[file tail [lindex $args end]] eq "sdc.tcl" && [info commands ::clock_arrival::latencies] ne ""} {
    catch {rename ::clock_arrival::latencies_all ""}
    rename ::clock_arrival::latencies ::clock_arrival::latencies_all
    proc ::clock_arrival::latencies {{skip {}}} {
      set found {}
      dict for {clock pins} [latencies_all [concat $skip $::macro_names]] {
        dict for {pin corners} $pins {
          if {[lindex [split [get_full_name $pin] /] 0] ni $::slices} {
            dict set found $clock $pin $corners
          }
        }
      }
      if {![dict size $found]} {
        error "no top register is left to measure the mean clock arrival"
      }
      return $found
    }
  }
  return $result
}
set macro_names {fakeram_256x64 fakeregfile_128x64 fakeram7_2048x39}

# The slices' SRAMs get the derate of the slice SDC, which the top SDC does not name.
set ::clock_tree_built 1
read_sdc $sdc
rename source ""
rename source_file source
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
set_timing_derate -early 0.85 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.15 -cell_delay -cell_check [get_lib_cells */fakeram_256x64]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# ANNOTATION
# Every driver with a load must carry parasitics. Unused SRAM outputs and the tree's dummy
# loads drive nothing and have none. The report is read line by line, and a line of
# another form, or a name that is not in the netlist, stops the check.
proc load_count {pin} {
  set count 0
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {$other ne $pin && [$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
      incr count
    }
  }
  $iterator finish
  return $count
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set file [open $out_dir/annotation_${mode}_$corner.txt w]
puts $file $annotation
close $file
set listed 0
set found 0
set unannotated {}
foreach line [split $annotation "\n"] {
  if {[regexp {^\s*$} $line]} {
    continue
  } elseif {[regexp {^Found (\d+) (?:partially )?unannotated drivers\.$} $line -> count]} {
    incr found $count
  } elseif {[regexp {^(\s+)(\S+)$} $line -> indent pin_name]} {
    # A partially annotated driver lists its unannotated loads below it, indented further.
    if {[string length $indent] == 1} {
      incr listed
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq "" && [get_ports -quiet $pin_name] ne ""} {
      set pin [sta::get_port_pin [get_ports $pin_name]]
    }
    if {$pin eq ""} {
      fail "annotation report names $pin_name, which is not in the netlist"
    }
    if {[load_count $pin]} {
      lappend unannotated $pin_name
    }
  } else {
    fail "annotation report line not understood: $line"
  }
}
if {$listed != $found} {
  fail "annotation report counts $found drivers and lists $listed"
}
if {[llength $unannotated]} {
  fail "[llength $unannotated] loaded drivers have no parasitics, [lindex $unannotated 0] first"
}
puts "annotation: $found drivers without parasitics, none of them loaded"

# SLACK
proc owner {pin} {
  set instance [$pin instance]
  set top [sta::top_instance]
  while {[$instance parent] ne $top && [$instance parent] ne "NULL"} {
    set instance [$instance parent]
  }
  set name [get_name $instance]
  return [expr {$name in $::slices ? $name : "top"}]
}

proc path_owners {path_end} {
  set owners {}
  foreach pin [[$path_end path] pins] {
    if {[$pin is_hierarchical] || [sta::is_clock $pin]} {
      continue
    }
    set owner [owner $pin]
    if {$owner ni $owners} {
      lappend owners $owner
    }
  }
  return $owners
}

set summary [open $out_dir/${mode}_$corner.txt w]
puts $summary [format "%-22s %s" mode $mode]
puts $summary [format "%-22s %s" corner $corner]
puts $summary [format "%-22s %.1f" setup_wns_ps [sta::worst_slack -max]]
puts $summary [format "%-22s %.1f" setup_tns_ps [sta::total_negative_slack -max]]
puts $summary [format "%-22s %.1f" hold_worst_ps [sta::worst_slack -min]]
puts $summary [format "%-22s %.1f" hold_tns_ps [sta::total_negative_slack -min]]

foreach delay {max min} label {setup hold} {
  puts $summary ""
  puts $summary "worst $label paths"
  set paths [find_timing_paths -path_delay $delay -group_path_count 10 -sort_by_slack]
  if {![llength $paths]} {
    fail "no $label path is timed"
  }
  foreach path_end [lrange $paths 0 9] {
    set owners [path_owners $path_end]
    set where [expr {[llength $owners] > 1 ? "crossing [join $owners +]" : "inside [lindex $owners 0]"}]
    puts $summary [format "  %9.1f  %-24s %s -> %s" [sta::time_sta_ui [$path_end slack]] $where \
      [get_full_name [[[$path_end path] start_path] pin]] [get_full_name [$path_end pin]]]
  }
}
close $summary

report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $out_dir/${mode}_${corner}_setup.txt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $out_dir/${mode}_${corner}_hold.txt

# VERDICT
puts [exec cat $out_dir/${mode}_$corner.txt]
if {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0} {
  fail "negative slack, see $out_dir/${mode}_$corner.txt"
}
puts "PASS $name"
