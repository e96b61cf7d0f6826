source $::env(FLOW_DIR)/load.tcl

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails and M5/M6 straps feed the column and channel cells. M7 straps run north-south
# over the whole die and land on the slices' M6 pins. M8 and M9 form the mesh that the
# block pins sit on, at 2 um (the widest the kit allows) every 10.8 um, because the
# memories of the west column sit up to 45 um from the nearest ground bump. The cut
# pitches on V6 and V8 keep pdngen's via arrays inside the kit's cut spacing.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 0.8 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 0.8 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SLICE GRID
# The slices bring their own grid up to M6, so the top only drops its M7 straps onto them.
define_pdn_grid -name slice -voltage_domains CORE -macro -cells qpe_slice -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid slice -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 1.0
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid slice -layers {M7 M8}

# SRAM GRID
# The doorbell memories draw about 5 mW each under an 8.4 um wide footprint, which two
# core straps on M5 could not carry (2.4% of drop at the memory). M5 straps every 1.08 um
# cross their M4 supply bars.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeregfile_128x64 fakeram7_2048x39} \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out_dir/3_pdn.odb.tmp
