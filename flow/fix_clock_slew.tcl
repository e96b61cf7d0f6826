source $::env(FLOW_DIR)/$::env(DESIGN).tcl
set lib_dir $::env(LIB_DIR)
set out_dir $::env(OUT_DIR)

# LIBERTY
# The clock slew limit applies at TT. With several corners loaded a pin's slew is the
# worst of them, so this session loads TT alone.
suppress_message STA 1212
foreach vt {RVT LVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
  foreach family {INVBUF_%s_%s_nldm_220122 SIMPLE_%s_%s_nldm_211120 AO_%s_%s_nldm_211120 OA_%s_%s_nldm_211120} {
    read_liberty $lib_dir/asap7sc7p5t_[format $family $vt TT].lib
  }
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeram7_2048x39.lib
read_liberty $::env(SLICE_VIEWS)/qpe_slice_TT.lib
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
read_spef $::env(SPEF)

# CLOCK PINS OVER
set clock_slew_limit 57.0
set file [open $out_dir/reports/[expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "8_fix"}]_clock_pins.txt w]
set over 0
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $clock_slew_limit} {
    puts $file [format "%s %.1f" [get_full_name $pin] $slew]
    incr over
  }
}
close $file
puts "fix: $over register clock pins over $clock_slew_limit ps at TT"
