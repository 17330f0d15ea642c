# ldpc_top at 940 ps: sign-off's frozen check with the base's final
# netlist as its start. It keeps what the revision's own configuration
# keeps and a netlist start can show: the ports, the clock tree and the
# logic. The pins, their order and the outline need a layout start, which
# the revision's own configuration has. The netlist is not kept, since a
# timing ECO round may resize cells and swap their threshold voltage; the
# check's figures count those. Run with --only frozen.
include = "signoff/ldpc_top_940.limits.toml"
design = "$build/designs/ldpc_top_940.json"

[vars]
round = "1"
core_round = "1"
build = "build"

[files]
synth = "$build/ldpc_top/1_synth.v"
def = "$build/ldpc_top_940/round$round/6_final.def"
gds = "$build/ldpc_top_940/round$round/6_final.gds"

[frozen]
start = "$build/ldpc_top/6_final.v"
keep = ["ports", "clock_tree", "logic"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["rtl/models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.v"]

[[macro]]
name = "ldpc_core"
lef = "$build/ldpc_core_940/round$core_round/abstract/ldpc_core.lef"
gds = "$build/ldpc_core_940/round$core_round/6_final.gds"
lib = { slow = "$build/ldpc_core_940/round$core_round/abstract/ldpc_core_SS.lib", typical = "$build/ldpc_core_940/round$core_round/abstract/ldpc_core_TT.lib", fast = "$build/ldpc_core_940/round$core_round/abstract/ldpc_core_FF.lib" }
