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

# Structure
[[allow]]
what = "constant_output"
names = [
    "blend_fmask[0]", "blend_fmask[1]", "blend_fmask[3]", "blend_fmask[8]",
    "blend_fmask[9]", "blend_fmask[11]", "blend_fmask[16]", "blend_fmask[17]",
    "blend_fmask[19]", "blend_fmask[24]", "blend_fmask[25]", "blend_fmask[27]",
    "blend_fmask[32]", "blend_fmask[33]", "blend_fmask[35]", "blend_fmask[40]",
    "blend_fmask[41]", "blend_fmask[43]", "blend_fmask[48]", "blend_fmask[49]",
    "blend_fmask[51]", "blend_fmask[56]", "blend_fmask[57]", "blend_fmask[59]"
]
reason = "the compaction puts sample 0 in slot 0 and sample 1 in slot 0 or 1, so bits 0, 1 and 3 of each pixel's fragment mask (bits 8x, 8x+1 and 8x+3 of pixel x) are always 0 (interface specification, merge rule 3)"

[[allow]]
what = "unread_input"
names = ["apb_penable", "apb_paddr[0]", "apb_paddr[1]"]
reason = "every APB access is answered from registers loaded in its setup phase, and the registers are word-aligned, so penable and the byte offset carry no information"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request_q", "u_apb.status_acknowledge_q", "u_config.config_acknowledge", "u_config.config_needed", "u_config.status_request"]
gated_by = ["u_apb_reset.second_q", "u_core_alive.second_q"]
reason = "four-phase handshakes between pclk and clk, each signal through a two-flop synchronizer; the APB side's request and acknowledge are gated by the synchronized APB reset and the core-alive flag (see the presetn entry)"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset asserts asynchronously and releases through two-flop synchronizers in clk (the core's reset) and pclk (the core-alive flag)"

[[crossing]]
scheme = "reset"
from = ["presetn", "u_apb_reset.second_q", "u_core_alive.second_q"]
modes = ["func"]
reason = "the APB reset asserts asynchronously and releases through a two-flop synchronizer in pclk, and clears the core-alive synchronizer; the synchronized APB reset (u_apb_reset.second_q) gates config_request and the core-alive flag (u_core_alive.second_q) gates status_acknowledge, so both fall as soon as presetn falls and the core takes no request or acknowledge from the APB side while it is in reset; in clk they reach only the first stages of the core's request and acknowledge synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_apb.config_data"]
reason = "configuration word held in pclk from the request until its acknowledge; clk samples it only after the synchronized config_request"

[[crossing]]
scheme = "qualified"
from = ["u_config.status_data"]
reason = "status word held in clk from the request until its acknowledge; pclk samples it only after the synchronized status_request"
