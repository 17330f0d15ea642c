# ldpc_top sign-off configuration at 940 ps
include = "signoff/ldpc_top_940.limits.toml"
design = "$build/designs/ldpc_top_940.json"
related_clocks = [["clk_core", "clk_ctrl"]]

# The rounds to judge, the top's and the core's that it places, and the
# build folder that holds them
[vars]
round = "1"
core_round = "1"
build = "build"

[files]
synth = "$build/ldpc_top/1_synth.v"
def = "$build/ldpc_top_940/round$round/6_final.def"
gds = "$build/ldpc_top_940/round$round/6_final.gds"

# A timing ECO on the base's final layout changes sizes, Vt and buffers only
[frozen]
start = "$build/ldpc_top/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]

# Budgets of the ports that the specification's limits leave open, and the
# shift mode's budgets of the interfaces, equal to the func mode's
[[timing.port]]
name = "rst_*"
input_pct = [0, 30]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "irq"
output_pct = [0, 45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "test_mode"
input_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ing_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "egr_*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Reserved and unused fields of the ports
[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every AXI4-Lite response is OKAY, as the interface specification states"

[[allow]]
what = "unread_input"
names = ["ing_desc[23]"]
reason = "bit 23 of the ingress descriptor is reserved"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are at word addresses, and address bits 1:0 are ignored"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[3]", "s_axi_wdata[8]", "s_axi_wdata[9]", "s_axi_wdata[10]", "s_axi_wdata[11]",
         "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]",
         "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]",
         "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]",
         "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]",
         "s_axi_wstrb[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "the writable fields lie in bits 7:0 (bit 3 unused), so only the low byte and its strobe are read"

# The lockup latch where a scan chain passes from clk_ctrl to clk_core
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch on a scan chain, transparent while clk_ctrl is low, added by the layout"

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["rtl/models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.v"]

# The core's round, its views and its own run at 940 ps
[[macro]]
name = "ldpc_core"
lef = "$build/ldpc_core_940/round$core_round/abstract/ldpc_core.lef"
gds = "$build/ldpc_core_940/round$core_round/6_final.gds"
lib = { slow = "$build/ldpc_core_940/round$core_round/abstract/ldpc_core_SS.lib", typical = "$build/ldpc_core_940/round$core_round/abstract/ldpc_core_TT.lib", fast = "$build/ldpc_core_940/round$core_round/abstract/ldpc_core_FF.lib" }
report = "$build/signoff/ldpc_core_940/report.json"

[[mode]]
name = "func"
sdc = ["constraints/ldpc_top.sdc"]
vars = { CORE_PERIOD = "940" }

[[mode]]
name = "shift"
sdc = ["constraints/ldpc_top.sdc"]
vars = { CORE_PERIOD = "940" }

# Scan flops are swapped in and stitched in the layout, so the RTL has no chain.
# The cores' scan inputs are held too: the layout feeds them from the top's
# chains, and with scan_en low a core never reads them (its own run proves
# its netlist with scan_en = 0).
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "ldpc_core/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement, through the top's flops and then the cores"

[power]
mode = "func"
workload = "test=workload"
