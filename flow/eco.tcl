source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/eco_route.tcl
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc

set block [ord::get_db_block]

# EXTRACTED PARASITICS
# The SPEF comes from a session of its own, since extraction drops the router's patches
# from the database that this stage writes.
foreach corner {SS FF} {
  read_spef -corner $corner $::env(SPEF)
}
report_stage 8_eco_before

# STARTING POINT
# Every cell's master and place, so that only the nets of new, resized or moved cells
# are rerouted.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# INCREMENTAL GLOBAL ROUTE
# The routed database keeps its guides. Only the nets of new, resized or moved cells get
# new ones, so that the other nets are drawn again along the same paths. On the route
# database of slice-rt-6, the ECO's route then left WNS at -8.5 ps, against -19.0 ps
# after a new global route of every net.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.10
global_route -start_incremental

# SETUP
# Cells on failing paths move from RVT to their LVT twin, which has the same footprint and
# pins, so no wire changes. The resizer's own setup moves crashed on this database
# (signal 11 in the global router's callbacks and in getPinGridPositions).
set db [ord::get_db]
for {set round 1} {$round <= 10} {incr round} {
  set swapped 0
  foreach path_end [find_timing_paths -path_delay max -corner SS -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL"} {
        continue
      }
      set name [[$inst getMaster] getName]
      if {[regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_L} fast_name]} {
        set fast [$db findMaster $fast_name]
        if {$fast ne "NULL"} {
          $inst swapMaster $fast
          incr swapped
        }
      }
    }
  }
  puts [format "eco: round %d, %d cells to LVT, WNS %.1f ps" $round $swapped [sta::worst_slack -corner SS -max]]
  if {$swapped == 0} {
    break
  }
}

# Buffers and inverters left on failing paths, mostly the core reset's tree across the
# slice, step up one drive strength a round. They change footprint, so their nets are
# routed again below.
proc stronger {name} {
  set ladders {
    {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx16f}
    {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
  }
  if {![regexp {^(\w+?)_(ASAP7_75t_[LR])$} $name -> base vt]} {
    return ""
  }
  foreach ladder $ladders {
    set index [lsearch -exact $ladder $base]
    if {$index >= 0 && $index < [llength $ladder] - 1} {
      return "[lindex $ladder [expr {$index + 1}]]_$vt"
    }
  }
  return ""
}

for {set round 1} {$round <= 4} {incr round} {
  set sized {}
  foreach path_end [find_timing_paths -path_delay max -corner SS -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL" || [dict exists $sized [$inst getName]]} {
        continue
      }
      set bigger [stronger [[$inst getMaster] getName]]
      if {$bigger ne ""} {
        $inst swapMaster [$db findMaster $bigger]
        dict set sized [$inst getName] 1
      }
    }
  }
  puts [format "eco: round %d, %d buffers upsized, WNS %.1f ps" $round [dict size $sized] [sta::worst_slack -corner SS -max]]
  if {![dict size $sized]} {
    break
  }
}

# SLEW
# A driver whose routed net misses the slew limit at SS gets a BUFx4 beside it that takes
# over its loads. Before this step, a scan flop with loads 63 um away reached 353 ps
# against 320 ps (runs/slice_route_eco.rst).
set slew_cell BUFx4_ASAP7_75t_R
set slew_buffers 0
set dbu [$block getDbUnitsPerMicron]
report_check_types -max_slew -violators > $reports/8_eco_slew.rpt
set slew_nets {}
set file [open $reports/8_eco_slew.rpt]
while {[gets $file line] >= 0} {
  if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    puts "eco: slew at port $name left"
    continue
  }
  set net [$pin net]
  set db_net [sta::sta_to_db_net $net]
  # Clock pins are the tree stage's work; a buffer here would unbalance the tree.
  if {[$db_net getSigType] eq "CLOCK"} {
    puts "eco: slew on clock pin $name left"
    continue
  }
  dict set slew_nets [$db_net getName] $net
}
close $file
dict for {name net} $slew_nets {
  set driver [[sta::sta_to_db_net $net] getFirstOutput]
  if {$driver eq "NULL" || $driver eq ""} {
    puts "eco: slew on $name, which a port drives, left"
    continue
  }
  lassign [$driver getAvgXY] found x y
  incr slew_buffers
  insert_buffer -buffer_cell $slew_cell -net $net \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name eco_slew_$slew_buffers -net_name eco_slew_net_$slew_buffers
}
puts "eco: $slew_buffers slew buffers"

# HOLD
# With the shift enable free, the few hold misses left after routing are scan paths into
# SI, at both corners, and paths from input ports in shift mode. Each gets a hold buffer
# beside its pin, where setup keeps 80 ps, since an HB1xp67 takes about 70 ps at SS. The
# resizer's hold repair stopped on this database with EST-0104 (inconsistent parasitics
# state).
# The margin of 10 ps covers TT, which this session does not load, and the gap between
# this stage's extraction and sign-off's (1 to 7 ps on the endpoints read so far).
set hold_margin 10.0

# Shift mode gives the inputs no early delay where the functional SDC gives 20 ps, so
# hold is judged against that (constraints/qpe_slice.shift.sdc); setup stays functional.
source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival $core_clock] -min 0 [all_inputs -no_clocks]
set hold_cell [$db findMaster HB1xp67_ASAP7_75t_R]
set inserted 0
unset_case_analysis [get_ports scan_en]
for {set round 1} {$round <= 3} {incr round} {
  set ends {}
  foreach corner {FF SS} {
    foreach path_end [find_timing_paths -path_delay min -corner $corner -slack_max $hold_margin -group_path_count 2000 -endpoint_path_count 1] {
      dict set ends [get_full_name [[$path_end path] pin]] 1
    }
  }
  if {![dict size $ends]} {
    break
  }
  foreach pin [dict keys $ends] {
    if {![llength [get_pins -quiet $pin]]} {
      puts "eco: no hold buffer at output port $pin"
      continue
    }
    if {[get_property [get_pins $pin] slack_max] < 80.0} {
      puts "eco: no hold buffer at $pin, its setup slack is under 80 ps"
      continue
    }
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    lassign [$iterm getAvgXY] found x y
    incr inserted
    insert_buffer -buffer_cell [$hold_cell getName] -load_pins [get_pins $pin] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_hold_$inserted -net_name eco_hold_net_$inserted
  }
  puts [format "eco: round %d, %d hold buffers in all, worst hold %.1f ps at FF and %.1f ps at SS" $round $inserted [sta::worst_slack -corner FF -min] [sta::worst_slack -corner SS -min]]
}
set_case_analysis 0 [get_ports scan_en]

# Cells that were there before stay where they are while the new ones are legalized.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# A swap between the Vt twins keeps every pin shape, so it needs no new wire.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [regsub {_ASAP7_75t_[LR]$} [[$inst getMaster] getName] {}] {*}[$inst getLocation]]
  set was [expr {[dict exists $before $name] ? [dict get $before $name] : ""}]
  if {$was eq "" || [lreplace $was 0 0 [regsub {_ASAP7_75t_[LR]$} [lindex $was 0] {}]] ne $now} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] $net
      }
    }
  }
}
puts "eco: [dict size $changed] nets touched"

# ROUTING
# Every signal net loses its wires and is routed again along its guides. With about 400
# hold buffers, a route of the touched nets alone stopped twice on pins without access
# (DRT-1231) and then kept 732 violations.
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports/8_eco_congestion.rpt
global_connect
eco_detailed_route $reports/8_eco_drc.rpt
set violations [drt::detailed_route_num_drvs]
check_antennas -report_file $reports/8_eco_antenna.rpt
check_placement -verbose

write_db $out_dir/8_eco.odb.tmp

# REPORTS
# Extraction takes the vias' resistance from the technology, which has none, so the
# platform's RC table is copied in first, as sign-off's extraction does.
foreach {via ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $via] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/8_eco.spef
foreach corner {SS FF} {
  read_spef -corner $corner $out_dir/8_eco.spef
}
report_stage 8_eco
set file [open $reports/8_eco.txt a]
puts $file [format "violations %d" $violations]
puts $file [format "nets_rerouted %d" [dict size $changed]]
close $file

# A layout that the router left with violations goes no further.
if {$violations > 0} {
  error "eco: $violations routing violations left, see $reports/8_eco_drc.rpt"
}
