# CORE CLOCK
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 36 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so it carries 10% more than the cells around it.
set_timing_derate -early 0.85 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.15 -cell_delay -cell_check [get_lib_cells */fakeram_256x64]

# MODE
# Shift holds the enable high, which also opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
# The tester side of shift is slow, so every port gets 3 ns each way.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set inputs [all_inputs -no_clocks]

set_input_delay {*}$core_outside -max 3000 $inputs
set_input_delay {*}$core_outside -min 0 $inputs
set_output_delay {*}$core_outside -max 3000 [all_outputs]
set_output_delay {*}$core_outside -min 0 [all_outputs]
