# CORE CLOCK
create_clock -name core_clk -period 1197.6 [get_ports core_clk]
set_clock_uncertainty -setup 36 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# DOORBELL CLOCK
create_clock -name db_clk -period 1600 [get_ports db_clk]
set_clock_uncertainty -setup 48 [get_clocks db_clk]
set_clock_uncertainty -hold 8 [get_clocks db_clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The FIFO and error-record memories have a typical view only, so they carry 10% more.
set typical_only [get_lib_cells {*/fakeregfile_128x64 */fakeram7_2048x39}]
set_timing_derate -early 0.85 -cell_delay $typical_only
set_timing_derate -late 1.15 -cell_delay -cell_check $typical_only

# MODE
# Functional mode holds the shift enable low. Shift mode has its own file.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set db_outside [at_mean_arrival db_clk]

# EVENT STREAM (core_clk, west)
set_input_delay {*}$core_outside -max 540 [get_ports {evt_valid evt_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {evt_valid evt_data[*]}]
set_output_delay {*}$core_outside -max 540 [get_ports evt_ready]
set_output_delay {*}$core_outside -min 0 [get_ports evt_ready]

# DOORBELL POSTS (db_clk, west)
set_input_delay {*}$db_outside -max 640 [get_ports {db_valid db_data[*]}]
set_input_delay {*}$db_outside -min 0 [get_ports {db_valid db_data[*]}]
set_output_delay {*}$db_outside -max 640 [get_ports db_credit]
set_output_delay {*}$db_outside -min 0 [get_ports db_credit]

# COMPLETION LANES (core_clk, east)
set lane_outputs [get_ports {cpl*_valid cpl*_data[*]}]
set_output_delay {*}$core_outside -max 600 $lane_outputs
set_output_delay {*}$core_outside -min 0 $lane_outputs
set_input_delay {*}$core_outside -max 600 [get_ports cpl*_credit]
set_input_delay {*}$core_outside -min 0 [get_ports cpl*_credit]

# SCAN PORTS
# Chains 0 to 16 shift on core_clk and chain 17 on db_clk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 17} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max 540 [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 600 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$db_outside -max 540 [get_ports {scan_in[17]}]
set_input_delay {*}$db_outside -min 0 [get_ports {scan_in[17]}]
set_output_delay {*}$db_outside -max 600 [get_ports {scan_out[17]}]
set_output_delay {*}$db_outside -min 0 [get_ports {scan_out[17]}]

# RESETS
# Both reset pins are asynchronous and enter two-flop synchronizers in each domain they
# reset. The pin is bounded to one core period so that an assertion reaches every
# synchronizer within a cycle of the faster clock. The pins get a zero arrival in each
# domain they reset so that the timer starts the bounded paths at all.
set resets [get_ports {core_rst_n db_rst_n}]
set_input_delay 0 -clock core_clk $resets
set_input_delay 0 -clock db_clk -add_delay [get_ports db_rst_n]
set_max_delay 1197.6 -ignore_clock_latency -from $resets
# The reset pins have no clock relation to either domain, so they have no hold check.
set_false_path -hold -from $resets

# DOORBELL FIFO CROSSING
# The FIFO read data has no timed path between the clocks, because the two-clock memory
# launches it from its read clock, and the pointers order every read behind its write.
# The write pointer crosses in Gray code into a core_clk synchronizer. Each bit is bounded
# to one core period so that the bits of one update can't skew into a second code.
set write_sync [get_pins {u_doorbell.u_write_sync.stage1*/D}]
set_max_delay 1197.6 -ignore_clock_latency -from [get_clocks db_clk] -to $write_sync
# The clocks are asynchronous, so the synchronizer input has no hold relation to db_clk.
set_false_path -hold -from [get_clocks db_clk] -to $write_sync

# The read pointer crosses back into a db_clk synchronizer under the same bound.
set read_sync [get_pins {u_doorbell.u_read_sync.stage1*/D}]
set_max_delay 1197.6 -ignore_clock_latency -from [get_clocks core_clk] -to $read_sync
# The clocks are asynchronous, so the synchronizer input has no hold relation to core_clk.
set_false_path -hold -from [get_clocks core_clk] -to $read_sync
