source $::env(FLOW_DIR)/load.tcl

# write_timing_model counts the clock port's driving cell into every arc, so the views
# are written from the functional SDC without its set_driving_cell.
rename set_driving_cell set_driving_cell_unused
proc set_driving_cell {args} {}
read_sdc constraints/$design.func.sdc

set_routing_layers -signal $routing_layers -clock $clock_routing_layers
estimate_parasitics -placement

# TIMING VIEW
# One corner per session. With several corners loaded, every view would get the slow
# corner's clock-to-output.
set views $out_dir/views
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

# ABSTRACT
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
