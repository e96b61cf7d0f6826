# SYNTHESIS
set design qpe_top
set core_clock core_clk
set db_clock db_clk
set core_period 1197.6

# FLOORPLAN
# Four slices stacked north to south, R0 and MX in turn, so that the clock pins of slices
# 3 and 2, and of 1 and 0, face one shared channel each. The outline is 2:1. Its height is
# four slices, three channels and the core margins, and its width leaves the west and east
# columns what the slices don't take. The channels are widened, never beyond 12 um, until
# both columns reach their minimum width.
set slice_order {u_slice3 R0 u_slice2 MX u_slice1 R0 u_slice0 MX}
set aspect_ratio 2.0
set core_margin 1.08
set min_channel 2.7
set max_channel 12.0
set macro_halo 1.08
set min_row_width 14.0
set macro_orientations {R0 MX MY}

# West column: the error record and the two FIFO memories stand against the west core edge,
# mirrored so that their pin edges face the column logic. It needs the record (20.33 um),
# a keep-out and a logic strip above the tap rule's 14 um. The east column holds the lane
# registers, 512 flops and their credit logic, in one strip.
set record_pattern {u_error.*u_record}
set fifo_patterns {{u_doorbell.*u_fifo_low} {u_doorbell.*u_fifo_high}}
set west_logic 16.2
set east_logic 16.2

# Pins
set west_pins {core_clk db_clk core_rst_n db_rst_n scan_en scan_in* evt_* db_*}
set east_pins {cpl* scan_out*}
set pin_layers {M4 M6}
set vertical_pin_layers M5
set fixed_pins {}

# PLACEMENT
set routing_layers M2-M7
set clock_routing_layers M4-M7
set place_density 0.55
set min_rvt_share 0.30

# CLOCK TREE
# Trunk buffers stand 3 um inside the column edge, and repeaters on the channel legs and
# the east branch at most 110 um apart. The slice clock pins and the hub get a BUFx24.
set trunk_buffer BUFx16f_ASAP7_75t_R
set slice_buffer BUFx24_ASAP7_75t_R
set sram_buffer BUFx16f_ASAP7_75t_R
set delay_buffer BUFx2_ASAP7_75t_R
set tree_root_buffer BUFx12_ASAP7_75t_R
set tree_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set trunk_inset 3.0
set repeater_spacing 110.0
set balance_tolerance 5.0

# Each slice's reset register sits beside that slice's core_rst_n pin. With a 150 ps
# budget for that pin the slice asked for 566 ps of setup there at SS, so a column
# register reached the pin with no margin, while hold at FF left 20 to 60 ps. Each reset
# register leads its column by 40 ps at SS, about 22 ps at FF. The slice now budgets
# 270 ps for core_rst_n and asks for 436 ps; the lead stays, since flat timing of both
# levels, which the views do not replace, put the reset about 230 ps after the slice's
# mean arrival at SS with it (top-rt-10). Database names keep the netlist's escapes
# before brackets.
#
# The response queue's valid register feeds slice 0's rsp_valid, whose path inside the
# slice takes about 870 ps at SS. With the variation that the slice views now carry, the
# tree stage left it 54 ps short, so it leads its column by 70 ps.
set early_registers {
  {^g_slice_reset\\?\[0\\?\]} 40.0 {^g_slice_reset\\?\[1\\?\]} 40.0 {^g_slice_reset\\?\[2\\?\]} 40.0
  {^g_slice_reset\\?\[3\\?\]} 40.0 {^rsp_valid\$} 70.0
}
set early_buffer BUFx4_ASAP7_75t_R
