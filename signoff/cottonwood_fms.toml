# Cottonwood-FMS, flat block: what follows the implementation
include = "signoff/cottonwood_fms.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/orfs/results/asap7/cottonwood_fms/base/1_2_yosys.v"
odb = "build/orfs/results/asap7/cottonwood_fms/base/6_final.odb"
gds = "build/orfs/results/asap7/cottonwood_fms/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/fms_macro_events.sv", "sim/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/fms_macro_events.sv", "sim/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
