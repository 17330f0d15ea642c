# Layout flow

FLOW_ROOT := $(patsubst %/flow/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
ifndef SYNTH_RUN
include $(FLOW_ROOT)/tools/tools.mk
endif

FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export CORE_PERIOD ?= 980
export SIGNOFF_MODE ?= func
export LEAVE_SCAN_FREE ?= 1
BUILD ?= build

# Sources of each level
CORE_RTL = $(sort $(wildcard rtl/core/*.v rtl/core/*.sv rtl/common/*.v rtl/common/*.sv))
TOP_RTL = $(sort $(wildcard rtl/top/*.v rtl/top/*.sv rtl/common/*.v rtl/common/*.sv))
CORE_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
TOP_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
                 $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                 $(BUILD)/ldpc_core/abstract/ldpc_core_SS.lib
FLOW_COMMON = $(sort $(wildcard flow/common/*.tcl)) $(PNR_PLACE_HOOK)

# Hash a stage's inputs into its stamp, and touch the stamp only when they
# change, so a stage is redone on content rather than dates.
define stamp
@mkdir -p $(dir $1)
@{ sha256sum $2; echo "$3"; } > $1.new
@if cmp -s $1.new $1; then rm $1.new; else mv $1.new $1; echo "flow: inputs of $(notdir $(basename $1)) changed"; fi
endef

FORCE:
.SECONDARY:

.PHONY: abstract-top views views-980
.PHONY: FORCE synth-core floorplan-core place-core synth-top floorplan-top place-top \
        abstract-core picture-core picture-top check-floorplan-core check-floorplan-top \
        check-floorplan-cases ci-flow ci-equiv equiv-top

# Synthesize a level
$(BUILD)/%/1_synth.stamp: FORCE
	$(call stamp,$@,$(RTL_$*) $(SDC_$*) $(SYNTH_SCRIPT) $(MACRO_LIBS_$*),$(CORE_PERIOD))

$(BUILD)/%/1_synth.v: $(BUILD)/%/1_synth.stamp
	@echo "flow: synthesizing $*"
	@{ git log -1 --format=%h; git status --porcelain -- $(RTL_$*) | sed 's/^/changed: /'; } > $(BUILD)/$*/1_synth.commit
	RTL_FILES="$(RTL_$*)" SDC_FILE=$(SDC_$*) MACRO_LIBS="$(MACRO_LIBS_$*)" \
	  $(SYNTH_RUN) $* $(BUILD)/$* > $(BUILD)/$*/1_synth.log 2>&1 || { tail -30 $(BUILD)/$*/1_synth.log; exit 1; }
	@grep -h -E "cells|area|slack" $(BUILD)/$*/synth_results.txt | head -8

# Floor-plan a level
$(BUILD)/%/2_floorplan.stamp: $(BUILD)/%/1_synth.v FORCE
	$(call stamp,$@,$< $(SDC_$*) $(FLOW_COMMON) flow/$*/setup.tcl flow/$*/floorplan.tcl $(FLOORPLAN_INPUTS_$*),$(CORE_PERIOD))

$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/2_floorplan.stamp
	@echo "flow: floor-planning $*"
	LEVEL=$* SDC_FILE=$(SDC_$*) STAGE_INPUT=$(BUILD)/$*/1_synth.v STAGE_OUTPUT=$(BUILD)/$*/2_floorplan \
	  $(PNR) $(PNR_LOG) $(BUILD)/$*/2_floorplan.log flow/$*/floorplan.tcl > /dev/null \
	  || { tail -30 $(BUILD)/$*/2_floorplan.log; exit 1; }

# Place a level
$(BUILD)/%/3_place.stamp: $(BUILD)/%/2_floorplan.odb FORCE
	$(call stamp,$@,$< $(SDC_$*) $(FLOW_COMMON) flow/$*/setup.tcl flow/$*/place.tcl,$(CORE_PERIOD))

$(BUILD)/%/3_place.odb: $(BUILD)/%/3_place.stamp
	@echo "flow: placing $*"
	LEVEL=$* SDC_FILE=$(SDC_$*) STAGE_INPUT=$(BUILD)/$*/2_floorplan.odb STAGE_OUTPUT=$(BUILD)/$*/3_place \
	  $(PNR) $(PNR_LOG) $(BUILD)/$*/3_place.log flow/$*/place.tcl > /dev/null \
	  || { tail -30 $(BUILD)/$*/3_place.log; exit 1; }
	@grep -h "^place:" $(BUILD)/$*/3_place.log

# Level settings
RTL_ldpc_core = $(CORE_RTL)
RTL_ldpc_top = $(TOP_RTL)
SDC_ldpc_core = constraints/ldpc_core.sdc
SDC_ldpc_top = constraints/ldpc_top.sdc
MACRO_LIBS_ldpc_core = $(CORE_MACRO_LIBS)
MACRO_LIBS_ldpc_top = $(TOP_MACRO_LIBS)
MACRO_LEFS_ldpc_core = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
MACRO_LEFS_ldpc_top = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                      $(BUILD)/ldpc_core/abstract/ldpc_core.lef
FLOORPLAN_INPUTS_ldpc_top = $(BUILD)/ldpc_core/abstract/ldpc_core.lef

$(BUILD)/ldpc_top/1_synth.stamp: $(BUILD)/ldpc_core/abstract/ldpc_core.lef

synth-core: $(BUILD)/ldpc_core/1_synth.v
floorplan-core: $(BUILD)/ldpc_core/2_floorplan.odb
place-core: $(BUILD)/ldpc_core/3_place.odb
synth-top: $(BUILD)/ldpc_top/1_synth.v
floorplan-top: $(BUILD)/ldpc_top/2_floorplan.odb
place-top: $(BUILD)/ldpc_top/3_place.odb

# Write the core's abstract from its routed layout, one session for each corner
$(BUILD)/ldpc_core/abstract.stamp: $(BUILD)/ldpc_core/6_final.gds FORCE
	$(call stamp,$@,$(BUILD)/ldpc_core/6_final.odb $(BUILD)/ldpc_core/6_final.spef $(SDC_ldpc_core) $(FLOW_COMMON) flow/ldpc_core/setup.tcl flow/ldpc_core/tree_report.tcl flow/ldpc_core/abstract.tcl,$(CORE_PERIOD))

$(BUILD)/ldpc_core/abstract/ldpc_core.lef: $(BUILD)/ldpc_core/abstract.stamp
	@mkdir -p $(dir $@)
	@for corner in SS TT FF; do \
	  echo "flow: writing the core's $$corner view"; \
	  LEVEL=ldpc_core SDC_FILE=$(SDC_ldpc_core) STAGE_INPUT=$(BUILD)/ldpc_core/6_final.odb SPEF_FILE=$(BUILD)/ldpc_core/6_final.spef \
	    STAGE_OUTPUT=$(BUILD)/ldpc_core/abstract/ldpc_core VIEW_CORNER=$$corner MODEL_VIEW=1 \
	    $(PNR) $(PNR_LOG) $(BUILD)/ldpc_core/abstract/$$corner.log flow/ldpc_core/abstract.tcl > /dev/null \
	    || { tail -30 $(BUILD)/ldpc_core/abstract/$$corner.log; exit 1; }; \
	  grep -h "insertion_mean" $(BUILD)/ldpc_core/abstract/ldpc_core_$$corner.figures; \
	done

$(BUILD)/ldpc_core/abstract/ldpc_core_SS.lib: $(BUILD)/ldpc_core/abstract/ldpc_core.lef

abstract-core: $(BUILD)/ldpc_core/abstract/ldpc_core.lef

# Draw a level
picture-%: $(BUILD)/%/3_place.odb
	QT_QPA_PLATFORM=offscreen MACRO_LEFS="$(MACRO_LEFS_$*)" DEF_FILE=$(BUILD)/$*/3_place.def IMAGE_FILE=$(BUILD)/$*/3_place.png \
	  openroad -no_init -no_splash -exit -threads 2 scripts/layout_picture.tcl > $(BUILD)/$*/picture.log 2>&1 \
	  || { tail -20 $(BUILD)/$*/picture.log; exit 1; }
	@echo "flow: wrote $(BUILD)/$*/3_place.png"

picture-core: picture-ldpc_core
picture-top: picture-ldpc_top

# Draw a level's final layout, and the top's routing congestion as the
# global router sees it from the clock tree's placement
final-picture-%: $(BUILD)/%/6_final.gds
	QT_QPA_PLATFORM=offscreen MACRO_LEFS="$(MACRO_LEFS_$*)" DEF_FILE=$(BUILD)/$*/6_final.def IMAGE_FILE=$(BUILD)/$*/6_final.png \
	  openroad -no_init -no_splash -exit -threads 2 scripts/layout_picture.tcl > $(BUILD)/$*/final_picture.log 2>&1 \
	  || { tail -20 $(BUILD)/$*/final_picture.log; exit 1; }
	@echo "flow: wrote $(BUILD)/$*/6_final.png"

congestion-picture-%: $(BUILD)/%/4_cts.odb
	QT_QPA_PLATFORM=offscreen MACRO_LEFS="$(MACRO_LEFS_$*)" DEF_FILE=$(BUILD)/$*/4_cts.def SIGNAL_LAYERS=$(SIGNAL_LAYERS_$*) \
	  IMAGE_FILE=$(BUILD)/$*/congestion.png \
	  openroad -no_init -no_splash -exit -threads 2 scripts/congestion_picture.tcl > $(BUILD)/$*/congestion_picture.log 2>&1 \
	  || { tail -20 $(BUILD)/$*/congestion_picture.log; exit 1; }
	@echo "flow: wrote $(BUILD)/$*/congestion.png"

SIGNAL_LAYERS_ldpc_core = M2-M6
SIGNAL_LAYERS_ldpc_top = M2-M7

# Check a floorplan
check-floorplan-%: $(BUILD)/%/3_place.odb
	LEVEL=$* DEF_FILE=$(BUILD)/$*/3_place.def MACRO_LEFS="$(MACRO_LEFS_$*)" $(PNR) scripts/check_floorplan.tcl

check-floorplan-core: check-floorplan-ldpc_core
check-floorplan-top: check-floorplan-ldpc_top

# Show that a wrong floorplan is caught
# Each case names the rules it is checked by and whether it must pass. A
# failing case must fail on its own rule, not on a crash or another rule.
check-floorplan-cases:
	@mkdir -p $(BUILD)
	@for case in tests/cases/floorplan_core_*.def; do \
	  rules=$$(sed -n 's/^# rule: //p' $$case); expect=$$(sed -n 's/^# expect: //p' $$case); \
	  echo "flow: checking $$case by $$rules, which must $$expect"; \
	  LEVEL=ldpc_core DEF_FILE=$$case CHECK_RULES="$$rules" MACRO_LEFS="$(MACRO_LEFS_ldpc_core)" \
	    $(PNR) scripts/check_floorplan.tcl > $(BUILD)/check_case.log 2>&1; status=$$?; \
	  grep "^check: " $(BUILD)/check_case.log; \
	  if [ $$expect = pass ] && [ $$status -ne 0 ]; then echo "flow: $$case should pass"; exit 1; fi; \
	  if [ $$expect = fail ] && ! grep -q "^check: FAIL $$rules" $(BUILD)/check_case.log; then \
	    echo "flow: $$case was not caught by $$rules"; exit 1; fi; \
	  if [ $$expect = fail ] && [ $$status -eq 0 ]; then echo "flow: $$case passed"; exit 1; fi; \
	done
	@echo "flow: every wrong floorplan was caught and the right one passed"

# Run the CI piece: place the core, check its rules and floorplan, and leave
# the DEF for the early sign-off run
ci-flow: $(BUILD)/ldpc_core/3_place.odb check-floorplan-ldpc_core check-floorplan-cases
	@echo "flow: the early sign-off reads $(BUILD)/ldpc_core/3_place.def"

# Prove the synthesized core equal to its RTL
ci-equiv: $(BUILD)/ldpc_core/1_synth.v
	$(call prove_netlist,ldpc_core,$(BUILD)/ldpc_core,$(CORE_RTL),$(CORE_MACRO_LIBS),clk_core)

equiv-top: $(BUILD)/ldpc_top/1_synth.v
	$(call prove_netlist,ldpc_top,$(BUILD)/ldpc_top,$(TOP_RTL),$(TOP_MACRO_LIBS),clk_core clk_ctrl)

# Time a placed level at the final revision's period
time-940-%: $(BUILD)/%/3_place.odb
	LEVEL=$* SDC_FILE=$(SDC_$*) STAGE_INPUT=$(BUILD)/$*/3_place.odb STAGE_OUTPUT=$(BUILD)/$*/period_940 \
	  CORE_PERIOD=940 REPORT_FILE=$(BUILD)/$*/place_940.txt \
	  $(PNR) $(PNR_LOG) $(BUILD)/$*/place_940.log scripts/time_at_period.tcl > /dev/null \
	  || { tail -20 $(BUILD)/$*/place_940.log; exit 1; }
	@grep -v "^group" $(BUILD)/$*/place_940.txt

time-940: time-940-ldpc_core time-940-ldpc_top

# Time a routed level at the final revision's period, with a trial repair
# that counts the instances a timing ECO would change
routed-940-%: $(BUILD)/%/6_final.gds
	LEVEL=$* SDC_FILE=$(SDC_$*) STAGE_INPUT=$(BUILD)/$*/6_final.odb SPEF_FILE=$(BUILD)/$*/6_final.spef \
	  STAGE_OUTPUT=$(BUILD)/$*/routed_940 CORE_PERIOD=940 TRIAL_REPAIR=1 REPORT_FILE=$(BUILD)/$*/final_940.txt \
	  $(PNR) $(PNR_LOG) $(BUILD)/$*/final_940.log scripts/time_at_period.tcl > /dev/null \
	  || { tail -20 $(BUILD)/$*/final_940.log; exit 1; }
	@cat $(BUILD)/$*/final_940.txt

routed-940: routed-940-ldpc_core routed-940-ldpc_top

# Build a level's clock tree
.PHONY: cts-core route-core final-core cts-top route-top balance-top final-top

$(BUILD)/%/4_cts.stamp: $(BUILD)/%/3_place.odb FORCE
	$(call stamp,$@,$< $(SDC_$*) $(FLOW_COMMON) flow/$*/setup.tcl flow/ldpc_core/tree_report.tcl flow/$*/clock.tcl,$(CORE_PERIOD))

$(BUILD)/%/4_cts.odb: $(BUILD)/%/4_cts.stamp
	@echo "flow: building the clock tree of $*"
	LEVEL=$* SDC_FILE=$(SDC_$*) STAGE_INPUT=$(BUILD)/$*/3_place.odb STAGE_OUTPUT=$(BUILD)/$*/4_cts \
	  $(PNR) $(PNR_LOG) $(BUILD)/$*/4_cts.log flow/$*/clock.tcl > /dev/null \
	  || { tail -30 $(BUILD)/$*/4_cts.log; exit 1; }
	@grep -h "^tree:\|^cts:\|^levels:" $(BUILD)/$*/4_cts.log

cts-core: $(BUILD)/ldpc_core/4_cts.odb
cts-top: $(BUILD)/ldpc_top/4_cts.odb

# Route a level
$(BUILD)/%/5_route.stamp: $(BUILD)/%/4_cts.odb FORCE
	$(call stamp,$@,$< $(SDC_$*) $(FLOW_COMMON) flow/$*/setup.tcl flow/ldpc_core/tree_report.tcl flow/$*/route.tcl,$(CORE_PERIOD))

$(BUILD)/%/5_route.odb: $(BUILD)/%/5_route.stamp
	@echo "flow: routing $*"
	LEVEL=$* SDC_FILE=$(SDC_$*) STAGE_INPUT=$(BUILD)/$*/4_cts.odb STAGE_OUTPUT=$(BUILD)/$*/5_route \
	  $(PNR) $(PNR_LOG) $(BUILD)/$*/5_route.log flow/$*/route.tcl > /dev/null \
	  || { tail -30 $(BUILD)/$*/5_route.log; exit 1; }
	@grep -h "^global_route:\|^repaired:\|^route:" $(BUILD)/$*/5_route.log

route-core: $(BUILD)/ldpc_core/5_route.odb
route-top: $(BUILD)/ldpc_top/5_route.odb

# Balance the cores' clock pins against the top's registers on the routed top
# The routed top is extracted in a session of its own, because extraction
# drops the router's patches from the layout that it reads.
CORE_FIGURES = $(BUILD)/ldpc_core/abstract/ldpc_core_SS.figures $(BUILD)/ldpc_core/abstract/ldpc_core_FF.figures

$(BUILD)/ldpc_top/5_balance.stamp: $(BUILD)/ldpc_top/5_route.odb FORCE
	$(call stamp,$@,$< $(SDC_ldpc_top) $(FLOW_COMMON) flow/ldpc_top/setup.tcl flow/ldpc_core/tree_report.tcl flow/ldpc_top/extract.tcl flow/ldpc_top/balance.tcl $(CORE_FIGURES),$(CORE_PERIOD))

$(BUILD)/ldpc_top/5_balance.odb: $(BUILD)/ldpc_top/5_balance.stamp
	@echo "flow: extracting the routed ldpc_top"
	LEVEL=ldpc_top SDC_FILE=$(SDC_ldpc_top) STAGE_INPUT=$(BUILD)/ldpc_top/5_route.odb STAGE_OUTPUT=$(BUILD)/ldpc_top/5_route \
	  $(PNR) $(PNR_LOG) $(BUILD)/ldpc_top/5_route_extract.log flow/ldpc_top/extract.tcl > /dev/null \
	  || { tail -30 $(BUILD)/ldpc_top/5_route_extract.log; exit 1; }
	@echo "flow: balancing the cores' clock pins of ldpc_top"
	LEVEL=ldpc_top SDC_FILE=$(SDC_ldpc_top) STAGE_INPUT=$(BUILD)/ldpc_top/5_route.odb SPEF_FILE=$(BUILD)/ldpc_top/5_route.spef \
	  STAGE_OUTPUT=$(BUILD)/ldpc_top/5_balance \
	  $(PNR) $(PNR_LOG) $(BUILD)/ldpc_top/5_balance.log flow/ldpc_top/balance.tcl > /dev/null \
	  || { tail -30 $(BUILD)/ldpc_top/5_balance.log; exit 1; }
	@grep -h "^balance: \(start\|end\|drc_markers\|done\)" $(BUILD)/ldpc_top/5_balance.log

balance-top: $(BUILD)/ldpc_top/5_balance.odb

# Write a level's final DEF and GDS
# The top's stream takes the core's own layout in place of its outline, and
# the top starts from its balanced layout.
PYTHON_EXE ?= python3
BLOCK_GDS_ldpc_top = ldpc_core=$(BUILD)/ldpc_core/6_final.gds
ROUTED_ldpc_core = 5_route
ROUTED_ldpc_top = 5_balance

$(BUILD)/ldpc_top/6_final.stamp: $(BUILD)/ldpc_top/5_balance.odb

$(BUILD)/%/6_final.stamp: $(BUILD)/%/5_route.odb FORCE
	$(call stamp,$@,$(BUILD)/$*/$(ROUTED_$*).odb $(SDC_$*) $(FLOW_COMMON) flow/$*/setup.tcl flow/ldpc_core/tree_report.tcl flow/$*/final.tcl scripts/merge_gds.py $(if $(BLOCK_GDS_$*),scripts/place_block_gds.py $(BUILD)/ldpc_core/6_final.gds),$(CORE_PERIOD))

$(BUILD)/%/6_final.gds: $(BUILD)/%/6_final.stamp
	@echo "flow: writing the final layout of $*"
	LEVEL=$* SDC_FILE=$(SDC_$*) STAGE_INPUT=$(BUILD)/$*/$(ROUTED_$*).odb STAGE_OUTPUT=$(BUILD)/$*/6_final \
	  $(PNR) $(PNR_LOG) $(BUILD)/$*/6_final.log flow/$*/final.tcl > /dev/null \
	  || { tail -30 $(BUILD)/$*/6_final.log; exit 1; }
	@grep -h "^final:" $(BUILD)/$*/6_final.log
	LAYOUT_BLOCKS="$(foreach block,$(BLOCK_GDS_$*),$(firstword $(subst =, ,$(block))))" \
	  $(PYTHON_EXE) scripts/merge_gds.py $(BUILD)/$*/6_final.def $@ $(MACRO_LEFS_$*) > $(BUILD)/$*/6_final_gds.log 2>&1 \
	  || { tail -20 $(BUILD)/$*/6_final_gds.log; rm -f $@; exit 1; }
	$(if $(BLOCK_GDS_$*),$(PYTHON_EXE) scripts/place_block_gds.py $@ $@ $(BLOCK_GDS_$*) >> $(BUILD)/$*/6_final_gds.log 2>&1 \
	  || { tail -20 $(BUILD)/$*/6_final_gds.log; rm -f $@; exit 1; })
	@tail -1 $(BUILD)/$*/6_final_gds.log

final-core: $(BUILD)/ldpc_core/6_final.gds
final-top: $(BUILD)/ldpc_top/6_final.gds

# Write the top's abstract from its routed layout, one session for each corner
$(BUILD)/ldpc_top/abstract.stamp: $(BUILD)/ldpc_top/6_final.gds FORCE
	$(call stamp,$@,$(BUILD)/ldpc_top/6_final.odb $(BUILD)/ldpc_top/6_final.spef $(SDC_ldpc_top) flow/ldpc_top/abstract.tcl $(BUILD)/ldpc_core/abstract/ldpc_core_SS.lib,$(CORE_PERIOD))

$(BUILD)/ldpc_top/abstract/ldpc_top.lef: $(BUILD)/ldpc_top/abstract.stamp
	@mkdir -p $(dir $@)
	@for corner in SS TT FF; do \
	  echo "flow: writing the top's $$corner view"; \
	  SDC_FILE=$(SDC_ldpc_top) STAGE_INPUT=$(BUILD)/ldpc_top/6_final.odb SPEF_FILE=$(BUILD)/ldpc_top/6_final.spef \
	    STAGE_OUTPUT=$(BUILD)/ldpc_top/abstract/ldpc_top VIEW_CORNER=$$corner CORE_VIEWS=$(BUILD)/ldpc_core/abstract \
	    $(PNR) $(PNR_LOG) $(BUILD)/ldpc_top/abstract/$$corner.log flow/ldpc_top/abstract.tcl > /dev/null \
	    || { tail -30 $(BUILD)/ldpc_top/abstract/$$corner.log; exit 1; }; \
	done

abstract-top: $(BUILD)/ldpc_top/abstract/ldpc_top.lef

# Gather the hand-off views of both levels
# The base revision's views go into views/980 and the 940 ps revision's,
# with its ECO scripts and change counts, into views/940 (flow/eco.mk).
VIEWS = $(BUILD)/views
views: views-980 views-940

# Write both levels' constraints into a views folder, one standalone file a
# mode, from the folder's own netlists, wires and core views
# They are read in OpenROAD, as sign-off reads them. In the router's own
# session at_mean_arrival takes a clock-gated register as the reference
# pin, whose rising edge OpenSTA does not see in shift mode, and a file
# written there leaves every port budget of that mode untimed.
# $(call handoff_sdc,FOLDER,PERIOD)
define handoff_sdc
	@mkdir -p $(VIEWS)/logs
	@for level in ldpc_core ldpc_top; do for mode in func shift; do \
	  log=$(VIEWS)/logs/$(notdir $1)_$${level}_$$mode.log; \
	  echo "views: writing the $$mode constraints of $$level for $2 ps"; \
	  LEVEL=$$level SDC_FILE=constraints/$$level.sdc STAGE_INPUT=$1/$$level.v SPEF_FILE=$1/$$level.spef CORE_VIEWS=$1 \
	    SIGNOFF_MODE=$$mode CORE_PERIOD=$2 SDC_OUTPUT=$1/$${level}_$$mode.sdc \
	    openroad -no_init -no_splash -exit -threads $(PNR_THREADS) scripts/handoff_sdc.tcl > $$log 2>&1 \
	    || { tail -30 $$log; exit 1; }; \
	  grep -h "^handoff: [0-9]* port delays" $$log; \
	done; done
endef

views-980: $(BUILD)/ldpc_top/abstract/ldpc_top.lef $(BUILD)/ldpc_core/abstract/ldpc_core.lef
	@rm -rf $(VIEWS)/980; mkdir -p $(VIEWS)/980
	for level in ldpc_core ldpc_top; do \
	  cp $(BUILD)/$$level/6_final.gds $(VIEWS)/980/$$level.gds; \
	  cp $(BUILD)/$$level/6_final.v $(VIEWS)/980/$$level.v; \
	  cp $(BUILD)/$$level/6_final.spef $(VIEWS)/980/$$level.spef; \
	  cp $(BUILD)/$$level/abstract/$$level.lef $(VIEWS)/980/$$level.lef; \
	  for corner in SS TT FF; do cp $(BUILD)/$$level/abstract/$${level}_$$corner.lib $(VIEWS)/980/; done; \
	done
	$(call handoff_sdc,$(VIEWS)/980,$(CORE_PERIOD))
	@ls $(VIEWS)/980
