include = "signoff/qpe_slice.limits.toml"
design = "designs/qpe_slice.json"

[files]
synth = "build/qpe_slice/1_synth.v"
odb = "build/qpe_slice/6_final.odb"
gds = "build/qpe_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/qpe_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qpe_slice.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched by location after placement"

[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"
