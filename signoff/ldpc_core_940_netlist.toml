# ldpc_core at 940 ps: sign-off's frozen check with the base's final
# netlist as its start. It keeps what the revision's own configuration
# keeps and a netlist start can show: the ports, the clock tree and the
# logic. The pins, their order and the outline need a layout start, which
# the revision's own configuration has. The netlist is not kept, since a
# timing ECO round may resize cells and swap their threshold voltage; the
# check's figures count those. Run with --only frozen.
include = "signoff/ldpc_core_940.limits.toml"
design = "$build/designs/ldpc_core_940.json"

[vars]
round = "1"
build = "build"

[files]
synth = "$build/ldpc_core/1_synth.v"
def = "$build/ldpc_core_940/round$round/6_final.def"
gds = "$build/ldpc_core_940/round$round/6_final.gds"

[frozen]
start = "$build/ldpc_core/6_final.v"
keep = ["ports", "clock_tree", "logic"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]
