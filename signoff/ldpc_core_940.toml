# ldpc_core sign-off configuration at 940 ps
include = "signoff/ldpc_core_940.limits.toml"
design = "$build/designs/ldpc_core_940.json"

# The round to judge, and the build folder that holds it
[vars]
round = "1"
build = "build"

[files]
synth = "$build/ldpc_core/1_synth.v"
def = "$build/ldpc_core_940/round$round/6_final.def"
gds = "$build/ldpc_core_940/round$round/6_final.gds"

# A timing ECO on the base's final layout changes sizes, Vt and buffers only
[frozen]
start = "$build/ldpc_core/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]

# Port budgets from the top's floorplan, as the core's constraints derive them
[[timing.port]]
name = "*"
input_pct = [0, 30]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Reserved fields of the core's interface
[[allow]]
what = "constant_output"
names = ["cb_out_status[22]", "cb_out_status[23]"]
reason = "bits 23:22 of the read-out status are reserved and driven 0"

[[allow]]
what = "unread_input"
names = ["cb_in_desc[38]", "cb_in_desc[39]"]
reason = "bits 39:38 of the load descriptor are reserved and ignored"

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[mode]]
name = "func"
sdc = ["constraints/ldpc_core.sdc"]
vars = { CORE_PERIOD = "940" }

[[mode]]
name = "shift"
sdc = ["constraints/ldpc_core.sdc"]
vars = { CORE_PERIOD = "940" }

# Scan flops are swapped in and stitched in the layout, so the RTL has no chain.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

[power]
mode = "func"
workload = "test=workload"
