yosys -import

source $::env(FLOW_DIR)/$::env(DESIGN).tcl
set out_dir $::env(OUT_DIR)
set lib_dir $::env(LIB_DIR)

# LIBERTY
# Flops and clock gates are RVT, logic may use LVT and RVT, all at the slow corner.
set seq_lib $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
set logic_libs {}
foreach vt {LVT RVT} {
  foreach family {INVBUF_%s_SS_nldm_220122 SIMPLE_%s_SS_nldm_211120 AO_%s_SS_nldm_211120 OA_%s_SS_nldm_211120} {
    lappend logic_libs $lib_dir/asap7sc7p5t_[format $family $vt].lib
  }
}
set macro_libs {}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeram7_2048x39} {
  lappend macro_libs $lib_dir/$macro.lib
}

set dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*} {
  lappend dont_use -dont_use $pattern
}

read_liberty -lib $seq_lib
foreach lib [concat $logic_libs $macro_libs] {
  read_liberty -lib $lib
}

# ELABORATION
set slang_args [list -D SYNTHESIS --ignore-assertions --top $design -j $::env(THREADS)]
foreach module $::env(BLACK_BOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $design

# GENERIC SYNTHESIS
synth -top $design -flatten -run :fine
synth -top $design -run fine:check
opt -purge

# Register names survive when the cells take the names of the wires they drive
# before the flops are mapped. Equivalence checking matches on them.
yosys rename -wire

# TECHNOLOGY MAPPING
dfflibmap -liberty $seq_lib {*}$dont_use
opt
setundef -zero

set abc_libs {}
foreach lib [concat $logic_libs [list $seq_lib]] {
  lappend abc_libs -liberty $lib
}
abc -D $core_period {*}$abc_libs {*}$dont_use

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L

# REPORTS
set stat_libs {}
foreach lib [concat [list $seq_lib] $logic_libs $macro_libs] {
  lappend stat_libs -liberty $lib
}
tee -o $out_dir/reports/synth_stat.txt stat {*}$stat_libs
tee -o $out_dir/reports/synth_check.txt check -mapped
check -assert -mapped

# Black boxes keep their ports only, because the netlist reader of OpenROAD takes no
# parameters on a cell.
foreach module $::env(BLACK_BOXES) {
  set cells [tee -q -s result.string dump t:$module]
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $cells] {
    setparam -unset $name t:$module
  }
}

write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v.tmp
