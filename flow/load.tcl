source $::env(FLOW_DIR)/$::env(DESIGN).tcl
set platform $::env(PLATFORM_DIR)
set lib_dir $::env(LIB_DIR)
set out_dir $::env(OUT_DIR)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

# LIBERTY
# The kit's SIMPLE libraries carry timing groups on output pins, which OpenSTA ignores.
suppress_message STA 1212
# A standard-cell library is read first so that the SDC is taken in ps and fF.
foreach vt {RVT LVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  foreach family {INVBUF_%s_%s_nldm_220122 SIMPLE_%s_%s_nldm_211120 AO_%s_%s_nldm_211120 OA_%s_%s_nldm_211120} {
    read_liberty $lib_dir/asap7sc7p5t_[format $family $vt $corner].lib
  }
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeram7_2048x39} {
  read_liberty $lib_dir/$macro.lib
}
if {$design eq "qpe_top"} {
  read_liberty $::env(SLICE_VIEWS)/qpe_slice_${corner}.lib
}

# DATABASE
# The floorplan starts from LEF and the netlist, later stages from the previous database.
if {[info exists ::env(INPUT_DB)]} {
  read_db $::env(INPUT_DB)
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  foreach macro {fakeram_256x64 fakeregfile_128x64 fakeram7_2048x39} {
    read_lef $platform/lef/$macro.lef
  }
  if {$design eq "qpe_top"} {
    read_lef $::env(SLICE_VIEWS)/qpe_slice.lef
  }
  read_verilog $out_dir/1_synth.v
  link_design $design
}

# Kit cells kept out of the resizer, as in synthesis.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

source $platform/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the grid analysis. The
# resistances are the extraction rules' values. No signal routes there, so the
# capacitance is simply M7's.
if {$design eq "qpe_top"} {
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030e-1
}
