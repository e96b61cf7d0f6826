# CORE CLOCK
create_clock -name core_clk -period 1197.6 [get_ports core_clk]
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
# Functional mode holds the shift enable low. Shift mode has its own file.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
# Every slice port is driven or sampled by a top register in the west or east column,
# next to the slice edge. At SS with the 5% derate an SDFHx1 launches in 100 ps (3 fF,
# 20 ps clock slew), one BUFx4 hop takes 35 ps and the wire across the column edge and
# the channel (under 40 um on M4 or M6) 15 ps, so an input arrives at 150 ps. An output
# needs the same 50 ps of hop and wire and 40 ps of setup at the top register, plus 30 ps
# for the skew between the two trees, so 120 ps. Early arrivals are those of the fast corner,
# 20 ps for a launch and nothing for an output. The top reads the slice through its
# timing model, so these figures and the top's own paths stay consistent.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set inputs [all_inputs -no_clocks]

set_input_delay {*}$core_outside -max 150 $inputs
set_input_delay {*}$core_outside -min 20 $inputs
set_output_delay {*}$core_outside -max 120 [all_outputs]
set_output_delay {*}$core_outside -min 0 [all_outputs]

# The slice reset comes from a register of its own in the top's west column. That column
# is clocked up to 70 ps after the slice's registers at SS, and an SDFHx1 has only QN, so
# an inverter follows the register: flat timing of both levels put the reset at about
# 230 ps after the slice's mean arrival at SS (top-rt-9, top-rt-10), and no clock
# placement of the register meets 150 ps there while it keeps hold at FF. Its budget is
# therefore 270 ps.
set_input_delay {*}$core_outside -max 270 [get_ports core_rst_n]
