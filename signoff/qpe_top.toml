include = "signoff/qpe_top.limits.toml"
design = "design.json"

[files]
synth = "build/qpe_top/1_synth.v"
odb = "build/qpe_top/6_final.odb"
gds = "build/qpe_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/qpe_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qpe_top.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["rtl/models/fakeram7_2048x39.sv"]

[[macro]]
name = "qpe_slice"
lef = "build/qpe_slice/views/qpe_slice.lef"
gds = "build/qpe_slice/9_final.gds"
lib = { slow = "build/qpe_slice/views/qpe_slice_SS.lib", typical = "build/qpe_slice/views/qpe_slice_TT.lib", fast = "build/qpe_slice/views/qpe_slice_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched by location after placement"

[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"
