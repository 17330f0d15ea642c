# Timing ECO rounds

ECO_PERIOD ?= 940
ECO_ROUNDS ?= 1
CORE_ECO_ROUNDS ?= $(ECO_ROUNDS)
TOP_ECO_ROUNDS ?= $(ECO_ROUNDS)
ECO_LIMIT_PCT ?= 4
SLVT_LIMIT_PCT ?= 28
ECO_COUNT = $(PYTHON_EXE) scripts/count_eco_changes.py
export PNR_ECO_HOOK ?= tools/hooks/eco.tcl

.PHONY: eco-core eco-top eco-core-views eco-count-cases eco-designs views-940 own-checks-940

# Design descriptions of the revision
# Each level's description at the revision's clocks, so that sign-off's
# bench, power activity and period checks run at 940 ps (clk_ctrl at twice
# the period). Written from the base's, which stays the one source.
ECO_PERIOD_NS := $(shell python3 -c 'print($(ECO_PERIOD) / 1000)')
ECO_CTRL_NS := $(shell python3 -c 'print(2 * $(ECO_PERIOD) / 1000)')
ECO_CLOCKS_ldpc_core = clk_core=$(ECO_PERIOD_NS)
ECO_CLOCKS_ldpc_top = clk_core=$(ECO_PERIOD_NS) clk_ctrl=$(ECO_CTRL_NS)

$(BUILD)/designs/%_940.json: designs/%.json scripts/revision_design.py FORCE
	@mkdir -p $(dir $@)
	python3 scripts/revision_design.py $< $@.new $(ECO_CLOCKS_$*)
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

eco-designs: $(BUILD)/designs/ldpc_core_940.json $(BUILD)/designs/ldpc_top_940.json

# Start and parasitics of a round
# Round 1 starts from the base's final layout, timed on sign-off's
# extraction of it. A later round starts from the round before, timed on
# that round's own extraction.
# $(call eco_start,LEVEL,ROUND) without the extension
eco_start = $(if $(filter 1,$2),$(BUILD)/$1/6_final,$(BUILD)/$1_940/round$(call eco_before,$2)/6_final)
eco_before = $(word $1,0 1 2 3 4 5 6 7 8)
eco_spef = $(if $(filter 1,$2),$(BUILD)/signoff/$1_extract/parasitics/$3.spef,$(call eco_start,$1,$2).spef)

# Round 1 starts from the base's final database, which the final stage
# writes before the GDS
$(BUILD)/ldpc_core/6_final.odb $(BUILD)/ldpc_top/6_final.odb: $(BUILD)/%/6_final.odb: $(BUILD)/%/6_final.gds ;

# Sign-off's extraction of the base, which round 1 reads
# Sign-off's parasitics check alone, in a folder of its own, so that the
# revision does not wait for the base's whole run. Its wires equal those of
# the base's whole run: on the core of run 015 the two SPEFs differ only in
# their date line. It runs again when the layout's or the configuration's
# content changes, not their dates.
$(BUILD)/signoff/%_extract.stamp: $(BUILD)/%/6_final.gds FORCE
	$(call stamp,$@,$(BUILD)/$*/6_final.def $(BUILD)/$*/6_final.gds signoff/$*.toml signoff/$*.limits.toml,)

$(BUILD)/signoff/%_extract/parasitics/SS.spef: $(BUILD)/signoff/%_extract.stamp
	$(SIGNOFF_RUN) signoff/$*.toml --only parasitics --out $(BUILD)/signoff/$*_extract -j $(SIGNOFF_THREADS)
	$(call need,$@ $(@D)/FF.spef)
eco_after_count = $(if $(filter 1,$2),,$(BUILD)/$1_940/round$(call eco_before,$2)/changes.txt)

# The top's rounds take the core's views from their own folder, where the
# top's setup looks for them.
ECO_CORE_VIEWS ?= $(BUILD)/ldpc_core_940/round$(CORE_ECO_ROUNDS)/abstract
ECO_CORE_GDS ?= $(BUILD)/ldpc_core_940/round$(CORE_ECO_ROUNDS)/6_final.gds
TOP_ECO_VIEWS = $(BUILD)/ldpc_top_940/ldpc_core/abstract
ECO_VIEWS_ldpc_core =
ECO_VIEWS_ldpc_top = $(TOP_ECO_VIEWS)/ldpc_core.lef $(TOP_ECO_VIEWS)/ldpc_core_SS.lib $(TOP_ECO_VIEWS)/ldpc_core_FF.lib
ECO_LEFS_ldpc_core = $(MACRO_LEFS_ldpc_core)
ECO_LEFS_ldpc_top = $(filter-out %/ldpc_core.lef,$(MACRO_LEFS_ldpc_top)) $(TOP_ECO_VIEWS)/ldpc_core.lef
ECO_BLOCKS_ldpc_top = ldpc_core=$(ECO_CORE_GDS)

# Repair, route and extract one round
# $(call eco_round,LEVEL,ROUND)
define eco_round
$(BUILD)/$1_940/round$2/6_final.stamp: $(call eco_start,$1,$2).odb $(call eco_after_count,$1,$2) $(ECO_VIEWS_$1) \
  $(if $(filter 1,$2),$(BUILD)/signoff/$1_extract/parasitics/SS.spef) FORCE
	$$(call stamp,$$@,$(call eco_start,$1,$2).odb $(call eco_spef,$1,$2,SS) $(call eco_spef,$1,$2,FF) $$(SDC_$1) \
	  $$(FLOW_COMMON) flow/$1/setup.tcl flow/ldpc_core/tree_report.tcl flow/$1/eco.tcl $$(PNR_ECO_HOOK) $(ECO_VIEWS_$1),$$(ECO_PERIOD) $$(ECO_LIMIT_PCT) $$(SLVT_LIMIT_PCT))

$(BUILD)/$1_940/round$2/6_final.odb: $(BUILD)/$1_940/round$2/6_final.stamp
	@echo "eco: round $2 of $1 at $$(ECO_PERIOD) ps"
	LEVEL=$1 SDC_FILE=$$(SDC_$1) STAGE_INPUT=$(call eco_start,$1,$2).odb STAGE_OUTPUT=$(BUILD)/$1_940/round$2/6_final \
	  SPEF_SLOW=$(call eco_spef,$1,$2,SS) SPEF_FAST=$(call eco_spef,$1,$2,FF) CORE_PERIOD=$$(ECO_PERIOD) \
	  ECO_LIMIT_PCT=$$(ECO_LIMIT_PCT) SLVT_LIMIT_PCT=$$(SLVT_LIMIT_PCT) \
	  $$(PNR) $$(PNR_LOG) $(BUILD)/$1_940/round$2/6_final.log flow/$1/eco.tcl > /dev/null \
	  || { tail -30 $(BUILD)/$1_940/round$2/6_final.log; exit 1; }
	@grep -h "^eco: \(start\|final\) \|^eco: round done" $(BUILD)/$1_940/round$2/6_final.log

# Count the instances that the round changed, against its start
$(BUILD)/$1_940/round$2/changes.txt: $(BUILD)/$1_940/round$2/6_final.odb
	$$(ECO_COUNT) $(call eco_start,$1,$2).def $(BUILD)/$1_940/round$2/6_final.def --limit-pct $$(ECO_LIMIT_PCT) \
	  --out $$@.new > $(BUILD)/$1_940/round$2/changes.log 2>&1; status=$$$$?; \
	  grep "^eco count: \(changed\|allowed\|verdict\)" $(BUILD)/$1_940/round$2/changes.log; \
	  [ $$$$status -eq 0 ] || { tail -1 $(BUILD)/$1_940/round$2/changes.log; exit 1; }; mv $$@.new $$@

# Write the round's stream as the base's final step does
$(BUILD)/$1_940/round$2/6_final_gds.stamp: $(BUILD)/$1_940/round$2/6_final.odb $(if $(ECO_BLOCKS_$1),$(ECO_CORE_GDS)) FORCE
	$$(call stamp,$$@,$(BUILD)/$1_940/round$2/6_final.def scripts/merge_gds.py $(ECO_LEFS_$1) \
	  $(if $(ECO_BLOCKS_$1),scripts/place_block_gds.py $(ECO_CORE_GDS)),)

$(BUILD)/$1_940/round$2/6_final.gds: $(BUILD)/$1_940/round$2/6_final_gds.stamp
	LAYOUT_BLOCKS="$(foreach block,$(ECO_BLOCKS_$1),$(firstword $(subst =, ,$(block))))" \
	  $$(PYTHON_EXE) scripts/merge_gds.py $(BUILD)/$1_940/round$2/6_final.def $$@ $(ECO_LEFS_$1) \
	  > $(BUILD)/$1_940/round$2/6_final_gds.log 2>&1 || { tail -20 $(BUILD)/$1_940/round$2/6_final_gds.log; rm -f $$@; exit 1; }
	$(if $(ECO_BLOCKS_$1),$$(PYTHON_EXE) scripts/place_block_gds.py $$@ $$@ $(ECO_BLOCKS_$1) \
	  >> $(BUILD)/$1_940/round$2/6_final_gds.log 2>&1 || { tail -20 $(BUILD)/$1_940/round$2/6_final_gds.log; rm -f $$@; exit 1; })
	@tail -1 $(BUILD)/$1_940/round$2/6_final_gds.log
endef

$(foreach round,$(shell seq 1 $(CORE_ECO_ROUNDS)),$(eval $(call eco_round,ldpc_core,$(round))))
$(foreach round,$(shell seq 1 $(TOP_ECO_ROUNDS)),$(eval $(call eco_round,ldpc_top,$(round))))

# Write the views of the core's last round, one session for each corner
CORE_ECO_LAST = $(BUILD)/ldpc_core_940/round$(CORE_ECO_ROUNDS)

$(CORE_ECO_LAST)/abstract.stamp: $(CORE_ECO_LAST)/6_final.gds FORCE
	$(call stamp,$@,$(CORE_ECO_LAST)/6_final.odb $(CORE_ECO_LAST)/6_final.spef $(SDC_ldpc_core) $(FLOW_COMMON) \
	  flow/ldpc_core/setup.tcl flow/ldpc_core/tree_report.tcl flow/ldpc_core/abstract.tcl,$(ECO_PERIOD))

$(CORE_ECO_LAST)/abstract/ldpc_core.lef: $(CORE_ECO_LAST)/abstract.stamp
	@mkdir -p $(dir $@)
	@for corner in SS TT FF; do \
	  echo "eco: writing the core's $$corner view"; \
	  LEVEL=ldpc_core SDC_FILE=$(SDC_ldpc_core) STAGE_INPUT=$(CORE_ECO_LAST)/6_final.odb SPEF_FILE=$(CORE_ECO_LAST)/6_final.spef \
	    STAGE_OUTPUT=$(CORE_ECO_LAST)/abstract/ldpc_core VIEW_CORNER=$$corner MODEL_VIEW=1 CORE_PERIOD=$(ECO_PERIOD) \
	    $(PNR) $(PNR_LOG) $(CORE_ECO_LAST)/abstract/$$corner.log flow/ldpc_core/abstract.tcl > /dev/null \
	    || { tail -30 $(CORE_ECO_LAST)/abstract/$$corner.log; exit 1; }; \
	done

eco-core-views: $(CORE_ECO_LAST)/abstract/ldpc_core.lef

# Copy the core's views where the top's rounds read them
# The views of the core's last round are written first where they are the
# ones taken.
$(TOP_ECO_VIEWS)/views.stamp: $(filter $(CORE_ECO_LAST)/abstract/ldpc_core.lef,$(ECO_CORE_VIEWS)/ldpc_core.lef) FORCE
	$(call need,$(ECO_CORE_VIEWS)/ldpc_core.lef $(ECO_CORE_VIEWS)/ldpc_core_SS.lib $(ECO_CORE_VIEWS)/ldpc_core_FF.lib)
	$(call stamp,$@,$(ECO_CORE_VIEWS)/ldpc_core.lef $(ECO_CORE_VIEWS)/ldpc_core_SS.lib $(ECO_CORE_VIEWS)/ldpc_core_FF.lib,)

$(ECO_VIEWS_ldpc_top): $(TOP_ECO_VIEWS)/views.stamp
	cp $(ECO_CORE_VIEWS)/$(notdir $@) $@

# Run the rounds of each level
eco-core: $(CORE_ECO_LAST)/changes.txt $(CORE_ECO_LAST)/6_final.gds
	@cat $(CORE_ECO_LAST)/eco_timing.txt

eco-top: $(BUILD)/ldpc_top_940/round$(TOP_ECO_ROUNDS)/changes.txt $(BUILD)/ldpc_top_940/round$(TOP_ECO_ROUNDS)/6_final.gds
	@cat $(BUILD)/ldpc_top_940/round$(TOP_ECO_ROUNDS)/eco_timing.txt

# Show that the change count fails a round over its limit
# Each case pairs a start with a round and says whether the count must pass.
eco-count-cases:
	@mkdir -p $(BUILD)/checks
	@for case in tests/cases/eco_round_*.def; do \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  [ -n "$$expect" ] || { echo "eco: $$case names no expectation"; exit 1; }; \
	  echo "eco: counting $$case against tests/cases/eco_start.def, which must $$expect"; \
	  $(ECO_COUNT) tests/cases/eco_start.def $$case --limit-pct $(ECO_LIMIT_PCT) \
	    --out $(BUILD)/checks/eco_case.txt > $(BUILD)/checks/eco_case.log 2>&1; status=$$?; \
	  grep "^eco count: \(changed\|verdict\)" $(BUILD)/checks/eco_case.log; \
	  [ $$status -eq 0 ] || tail -1 $(BUILD)/checks/eco_case.log; \
	  if [ $$expect = pass ] && [ $$status -ne 0 ]; then echo "eco: $$case should pass"; exit 1; fi; \
	  if [ $$expect = fail ] && { [ $$status -eq 0 ] || ! grep -q "^verdict FAIL" $(BUILD)/checks/eco_case.txt; }; then \
	    echo "eco: $$case was not caught"; exit 1; fi; \
	done
	@echo "eco: every round over its limit was caught and the one within it passed"

# Write the views of the top's last round, one session for each corner
# The top reads the core's views of the revision, all three corners.
TOP_ECO_LAST = $(BUILD)/ldpc_top_940/round$(TOP_ECO_ROUNDS)

$(TOP_ECO_LAST)/abstract.stamp: $(TOP_ECO_LAST)/6_final.gds $(CORE_ECO_LAST)/abstract/ldpc_core.lef FORCE
	$(call stamp,$@,$(TOP_ECO_LAST)/6_final.odb $(TOP_ECO_LAST)/6_final.spef $(SDC_ldpc_top) flow/ldpc_top/abstract.tcl \
	  $(CORE_ECO_LAST)/abstract/ldpc_core_SS.lib $(CORE_ECO_LAST)/abstract/ldpc_core_TT.lib \
	  $(CORE_ECO_LAST)/abstract/ldpc_core_FF.lib,$(ECO_PERIOD))

$(TOP_ECO_LAST)/abstract/ldpc_top.lef: $(TOP_ECO_LAST)/abstract.stamp
	@mkdir -p $(dir $@)
	@for corner in SS TT FF; do \
	  echo "eco: writing the top's $$corner view"; \
	  SDC_FILE=$(SDC_ldpc_top) STAGE_INPUT=$(TOP_ECO_LAST)/6_final.odb SPEF_FILE=$(TOP_ECO_LAST)/6_final.spef \
	    STAGE_OUTPUT=$(TOP_ECO_LAST)/abstract/ldpc_top VIEW_CORNER=$$corner CORE_VIEWS=$(CORE_ECO_LAST)/abstract \
	    CORE_PERIOD=$(ECO_PERIOD) $(PNR) $(PNR_LOG) $(TOP_ECO_LAST)/abstract/$$corner.log flow/ldpc_top/abstract.tcl > /dev/null \
	    || { tail -30 $(TOP_ECO_LAST)/abstract/$$corner.log; exit 1; }; \
	done

# Gather the revision's hand-off views, its ECO scripts and change counts
views-940: $(TOP_ECO_LAST)/abstract/ldpc_top.lef $(CORE_ECO_LAST)/abstract/ldpc_core.lef \
           $(CORE_ECO_LAST)/changes.txt $(TOP_ECO_LAST)/changes.txt
	@rm -rf $(VIEWS)/940; mkdir -p $(VIEWS)/940/eco
	for last in $(CORE_ECO_LAST) $(TOP_ECO_LAST); do \
	  level=$$(basename $$(dirname $$last)); level=$${level%_940}; \
	  cp $$last/6_final.gds $(VIEWS)/940/$$level.gds; \
	  cp $$last/6_final.v $(VIEWS)/940/$$level.v; \
	  cp $$last/6_final.spef $(VIEWS)/940/$$level.spef; \
	  cp $$last/abstract/$$level.lef $(VIEWS)/940/$$level.lef; \
	  for corner in SS TT FF; do cp $$last/abstract/$${level}_$$corner.lib $(VIEWS)/940/; done; \
	  cp flow/$$level/eco.tcl $(VIEWS)/940/eco/$${level}_eco.tcl; \
	done
	$(call handoff_sdc,$(VIEWS)/940,$(ECO_PERIOD))
	cp flow/eco.mk $(PNR_ECO_HOOK) $(VIEWS)/940/eco/
	for level in ldpc_core ldpc_top; do \
	  rounds=$(CORE_ECO_ROUNDS); [ $$level = ldpc_top ] && rounds=$(TOP_ECO_ROUNDS); \
	  for round in $$(seq 1 $$rounds); do \
	    cp $(BUILD)/$${level}_940/round$$round/changes.txt $(VIEWS)/940/eco/$${level}_round$${round}_changes.txt; \
	  done; \
	done
	@echo "views: the constraints are standalone SDC at CORE_PERIOD = $(ECO_PERIOD), one file a level and mode (LEVEL_func.sdc, LEVEL_shift.sdc)" > $(VIEWS)/940/README.txt
	@ls $(VIEWS)/940 $(VIEWS)/940/eco

# Run the own checks on the revision's layouts
# The same checks as the base's, on the last rounds, timed at the revision's
# period and compared with the revision's own sign-off reports.
REVISION_940 = CORE_PERIOD=$(ECO_PERIOD) CHECKS=$(BUILD)/checks_940 SIM_DIR=$(BUILD)/sim_940 \
  CORE_FINAL=$(CORE_ECO_LAST)/6_final TOP_FINAL=$(TOP_ECO_LAST)/6_final \
  CORE_NETLIST=$(CORE_ECO_LAST)/6_final.v TOP_NETLIST=$(TOP_ECO_LAST)/6_final.v \
  CORE_LEVEL_REPORT=$(BUILD)/signoff/ldpc_core_940/report.json TOP_LEVEL_REPORT=$(BUILD)/signoff/ldpc_top_940/report.json

own-checks-940:
	$(MAKE) -k --no-print-directory $(REVISION_940) scan-shift-core scan-shift-top reset-x-core reset-x-top \
	  check-layout-core check-layout-top flat-timing clock-levels check-ir
