source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/pins.tcl
source $::env(FLOW_DIR)/scan.tcl
read_sdc constraints/$design.func.sdc

set block [ord::get_db_block]
set_routing_layers -signal $routing_layers -clock $clock_routing_layers

# PLACEMENT WITHOUT PINS
global_placement -skip_io -density $place_density

# PINS
constrain_pin_edges $block $west_pins $east_pins $fixed_pins
place_pins -hor_layers $pin_layers -ver_layers $vertical_pin_layers \
  -min_distance 2 -min_distance_in_tracks

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN CHAINS
# Chains follow the placement from the west edge, where scan_in enters, to the east edge.
# A slice splits its flops into equal bands by height, one chain each. The top keeps one
# chain per clock.
if {$design eq "qpe_slice"} {
  set flops [lsort -command by_y [scan_flops $block]]
  set per_chain [expr {int(ceil([llength $flops] / 4.0))}]
  for {set chain 0} {$chain < 4} {incr chain} {
    set band [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    stitch_scan_chain $block $chain [lsort -command by_x $band]
  }
} else {
  stitch_scan_chain $block 16 [lsort -command by_x [scan_flops $block core_clk]]
  stitch_scan_chain $block 17 [lsort -command by_x [scan_flops $block db_clk]]
}

# New buffers from the timing-driven passes join the supply nets.
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $out_dir/4_gpl.odb.tmp
