include = "signoff/barite_srch.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/closure/results/1_2_yosys.v"
odb = "build/closure/results/6_final.odb"
gds = "build/closure/results/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# memories, with the project's own models of the kit's RAMs
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after global placement"

# activity for power: the back-to-back passes of the workload run
[power]
workload = "test=workload"
from_ns = "passes_start_ns"
to_ns = "workload_end_ns"
