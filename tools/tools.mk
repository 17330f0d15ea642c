# Tool command lines

# Thread counts
SYNTH_THREADS ?= 4
PNR_THREADS ?= 4
EQUIV_THREADS ?= 4
export SYNTH_THREADS

# Synthesis
SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)
SYNTH_REFERENCE = $(SYNTH) ref --threads $(EQUIV_THREADS)

# Place and route, which takes OpenROAD's command line and Tcl
PNR = laypnr -no_init -no_splash -exit -threads $(PNR_THREADS)
PNR_LOG = -log

# Simulation
SIM = poppy sim

# Equivalence
EQUIV = eqcheck --config
