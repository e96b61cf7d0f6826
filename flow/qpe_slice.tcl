# SYNTHESIS
set design qpe_slice
set core_clock core_clk
set core_period 1197.6

# FLOORPLAN
# The strip is one macro tall. Macros stand at the north core edge and a band of 42 rows
# (11.34 um) runs along the south edge under the whole row for logic and buses. One more
# row above the macros leaves room for their snap to the M4 tracks.
set macro_height 42.0
set band_height 11.34
set core_height [expr {(ceil(($macro_height + $band_height) / 0.27) + 1) * 0.27}]
set core_margin 1.08

# Core area = (cell area after the scan swap x growth + macros + taps) / utilization.
# Growth covers repair buffers and upsizing up to the end of placement (8 to 24% was seen
# on ASAP7 between the scan netlist and routing, 10% is taken for placement alone).
set target_utilization 0.53
set placement_growth 1.10

# The outline was fixed at the RTL freeze (doc/plan.rst). Later RTL changes keep its core
# width, since the top's columns have no width to spare, and the floorplan reports the
# width that the synthesized area alone would give.
set frozen_core_width 440.586

# Macro groups by instance name, west to east. The channel between a facing pair carries
# 2 x 139 pins. Each pin turns onto a vertical track (M3 at 0.036 um, M5 at 0.048 um,
# about half of them free beside cell pins and straps), 24 tracks per um, so a pair
# needs 278 / 24 = 11.6 um, plus a 1.08 um keep-out on each pin edge: 13.8 um. We use
# 16.416 um, so that the rows left in the channel stay over 14 um after the keep-outs and
# the snap of each row end to the 0.054 um site, and get taps. At 16.2 um the rows came
# to 13.93 um and were dropped, which left the channels without cells.
set pin_channel 16.416
set macro_halo 1.08
set macro_orientations {R0 MY}
set min_row_width 14.0
set macro_groups {
  context {context|ctx}
  link    {link}
  wr_id   {wr_?id}
}

# Slots west to east: a bank, a pin channel or a logic region. Regions share the length
# left after banks and channels by the flops expected there: event queue and acknowledge
# tracker (about 1,000), post ingress, free list and write buffers (2,600), walker and
# pending bitmap (600), completion formatter (550).
set slots {
  {region west 0.21}
  {bank context 0 MY}  {channel}  {bank context 1 R0}
  {region pool 0.46}
  {bank link 0 MY}     {channel}  {bank link 1 R0}
  {region walker 0.14}
  {bank link 2 MY}     {channel}  {bank link 3 R0}
  {bank wr_id 0 MY}    {channel}  {bank wr_id 1 R0}
  {bank wr_id 2 MY}    {channel}  {bank wr_id 3 R0}
  {region formatter 0.19}
}

# Pins. Everything from the steering registers and the error arbiter enters at the west,
# the lane and the scan outputs leave at the east. Signal pins use M4 only. The top mirrors
# every other slice, and a mirrored copy can put only one horizontal layer on the top's
# tracks, since the M4 and M6 track offsets differ by 8 nm modulo 16 nm.
set west_pins {core_rst_n scan_en scan_in* evt_* post_* err_* rsp_* drop_count*}
set east_pins {cpl_* scan_out*}
set pin_layers {M4}
set vertical_pin_layers M5
set clock_pin_layer M5
set fixed_pins core_clk

# PLACEMENT
set routing_layers M2-M6
set clock_routing_layers M4-M6
# The placer adds about 11% of virtual area for pin density, so the target is 0.62 x 1.11.
# At 0.62 the overflow stalled near 0.3 and the Nesterov step diverged (GPL-0305).
set place_density 0.70
set min_rvt_share 0.30
