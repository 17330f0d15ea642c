# Sardonyx-LDPC build

SHELL := /bin/bash
BUILD ?= build
export FLOW_HOME ?= /opt/orfs/flow
VENV = $(BUILD)/venv
PYTHON = $(VENV)/bin/python

include tools/tools.mk
include flow/flow.mk
-include model/murphi/model.mk
include scripts/sim.mk
include scripts/checks.mk
include flow/eco.mk

.PHONY: venv roms cases model-test pictures ci ci-signoff-core ci-signoff-top early-core early-top \
        signoff signoff-core signoff-top signoff-core-940 signoff-top-940 frozen-netlist-940 own-checks checksums

# Python environment of the generators and the model
$(VENV)/requirements.txt: scripts/requirements.txt
	python3 -m venv $(VENV)
	$(PYTHON) -m pip install --quiet --disable-pip-version-check -r $<
	cp $< $@

venv: $(VENV)/requirements.txt

# Write the generated files again
roms: venv
	$(PYTHON) scripts/gen_schedule.py --no-report
	$(PYTHON) scripts/gen_crc_tables.py

cases: venv
	$(PYTHON) tests/gen_cases.py

# Check the model, the schedule and the generated ROMs
model-test: venv
	$(PYTHON) -m pytest -q model/test_model.py

# Run the sign-off command without the flow's variables
# The flow exports the period, the mode and LEAVE_SCAN_FREE for its own
# sessions; sign-off must read the constraints as they stand, with its own
# mode's variables alone. A run of the core through make with them left in
# timed 128,199 ends with scan left free, against 103,490 (run 016).
SIGNOFF_RUN = env -u CORE_PERIOD -u SIGNOFF_MODE -u LEAVE_SCAN_FREE -u MODEL_VIEW signoff run

# Run the sign-off groups that every landing must pass
# Mutants run from the first landing whose testbench passed.
ci-signoff-core:
	$(SIGNOFF_RUN) signoff/ldpc_core.toml --only $(CI_GROUPS) --out $(BUILD)/signoff/ci_core

ci-signoff-top:
	$(SIGNOFF_RUN) signoff/ldpc_top.toml --only $(CI_GROUPS) --out $(BUILD)/signoff/ci_top

CI_GROUPS ?= lock,design,bench,coverage,mutants

# Hold each level's constraints to its limits before routing
early-core: $(BUILD)/ldpc_core/3_place.odb
	$(SIGNOFF_RUN) signoff/ldpc_core.toml --early $(BUILD)/ldpc_core/3_place.def --out $(BUILD)/signoff/early_core

early-top: $(BUILD)/ldpc_top/1_synth.v
	$(SIGNOFF_RUN) signoff/ldpc_top.toml --early $(BUILD)/ldpc_top/1_synth.v --out $(BUILD)/signoff/early_top

# Run every check of a landing, counting passes and failures
ci:
	bash scripts/run_ci.sh

# Write the small layout pictures that runs/ keeps
# Cells are drawn only at full size, so the picture is drawn at four pixels
# a micron and then scaled down.
runs/%_place.png: picture-%
	convert $(BUILD)/$*/3_place.png -resize 480x $@

runs/%_final.png: final-picture-%
	convert $(BUILD)/$*/6_final.png -resize 480x $@

runs/%_congestion.png: congestion-picture-%
	convert $(BUILD)/$*/congestion.png -resize 480x $@

# List the checksums of the built netlists and layouts of both revisions
# (those that the build holds), so that a build on another machine can be
# compared with a run's, byte for byte: make checksums > FILE
CHECKSUM_FILES = $(foreach level,ldpc_core ldpc_top,$(foreach file,1_synth.v 6_final.v 6_final.def 6_final.gds, \
                   $(level)/$(file) $(level)_940/round$(ECO_ROUNDS)/$(file)))

checksums:
	@cd $(BUILD) && for file in $(CHECKSUM_FILES); do [ ! -e $$file ] || sha256sum $$file; done

pictures: runs/ldpc_core_place.png runs/ldpc_top_place.png runs/ldpc_core_final.png runs/ldpc_top_final.png \
          runs/ldpc_core_congestion.png runs/ldpc_top_congestion.png

# Sign off both levels of both revisions, then run the own checks
# Each level's core run comes before its top's, because the top's run reads
# the core's report. The runs go one at a time, since a top's run alone
# takes about 21 GB. A failing step does not stop the others, and make fails
# at the end. REVISIONS = 980 or 940 runs one revision alone, and
# SIGNOFF_FLAGS = --record writes each run's figures to runs/signoff.csv,
# as a configuration's first run must.
SIGNOFF_THREADS ?= 5
SIGNOFF_FLAGS ?=

signoff-core: $(BUILD)/ldpc_core/6_final.gds
	$(SIGNOFF_RUN) signoff/ldpc_core.toml --out $(BUILD)/signoff/ldpc_core -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

signoff-top: $(BUILD)/ldpc_top/6_final.gds
	$(SIGNOFF_RUN) signoff/ldpc_top.toml --out $(BUILD)/signoff/ldpc_top -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

# Sign off the 940 ps revision, the core's last round first
signoff-core-940: eco-core $(BUILD)/designs/ldpc_core_940.json
	$(SIGNOFF_RUN) signoff/ldpc_core_940.toml -D round=$(CORE_ECO_ROUNDS) --out $(BUILD)/signoff/ldpc_core_940 -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

signoff-top-940: eco-top $(BUILD)/designs/ldpc_top_940.json
	$(SIGNOFF_RUN) signoff/ldpc_top_940.toml -D round=$(TOP_ECO_ROUNDS) -D core_round=$(CORE_ECO_ROUNDS) \
	  --out $(BUILD)/signoff/ldpc_top_940 -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

# Sign-off's frozen check at 940 ps with the base's final netlists as its
# start: the ports, clock tree and logic, which that start can show, as the
# revisions' own configurations keep them. Those also keep the pins, their
# order and the outline, from the base's final layout (see signoff/pending).
frozen-netlist-940: eco-top $(BUILD)/designs/ldpc_core_940.json $(BUILD)/designs/ldpc_top_940.json
	$(SIGNOFF_RUN) signoff/ldpc_core_940_netlist.toml -D round=$(CORE_ECO_ROUNDS) --only frozen \
	  --out $(BUILD)/signoff/ldpc_core_940_netlist -j $(SIGNOFF_THREADS)
	$(SIGNOFF_RUN) signoff/ldpc_top_940_netlist.toml -D round=$(TOP_ECO_ROUNDS) -D core_round=$(CORE_ECO_ROUNDS) \
	  --only frozen --out $(BUILD)/signoff/ldpc_top_940_netlist -j $(SIGNOFF_THREADS)

own-checks: scan-shift-core scan-shift-top reset-x-core reset-x-top check-layout-core check-layout-top \
            flat-timing clock-levels check-ir routed-940

REVISIONS ?= 980 940
revision = $(if $(filter $1,$(REVISIONS)),$2)

signoff:
	@status=0; \
	$(call revision,980,$(MAKE) signoff-core || status=1;) \
	$(call revision,940,$(MAKE) signoff-core-940 || status=1;) \
	$(call revision,980,$(MAKE) signoff-top || status=1;) \
	$(call revision,940,$(MAKE) signoff-top-940 || status=1;) \
	$(call revision,940,$(MAKE) frozen-netlist-940 || status=1;) \
	$(MAKE) -k $(call revision,980,own-checks views-980) $(call revision,940,own-checks-940 views-940) || status=1; \
	exit $$status
