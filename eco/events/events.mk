# Release 1.1: the EVENTS register as a functional ECO on the release 1.0 database

EVENTS_DIR := $(FLOW_PROJECT)/eco/events
EVENTS_BUILD = $(FLOW_PROJECT)/build/events
EVENTS_COPY = $(EVENTS_BUILD)/project
EVENTS_SYNTH = $(EVENTS_BUILD)/flow/results/asap7/painter_psa/base/1_2_yosys.v
EVENTS_PATCHES := $(EVENTS_DIR)/rtl.patch $(EVENTS_DIR)/bench.patch
EVENTS_CASES := evflags evclear evsaturate evresets
EVENTS_RESULTS = $(FLOW_BUILD)/results/asap7/painter_psa/events
RELEASED = $(FLOW_BUILD)/results/asap7/painter_psa/eco

events_inputs_copy = $(EVENTS_PATCHES) $(FLOW_PROJECT)/design.json $(FLOW_RTL) $(FLOW_PROJECT)/tb/painter_psa_tb.sv \
  $(wildcard $(FLOW_PROJECT)/model/*.py) $(FLOW_PROJECT)/flow/config.mk $(wildcard $(FLOW_PROJECT)/constraints/*.sdc) \
  $(shell find $(FLOW_PROJECT)/tests/cases -type f | sort)
events_config_copy = true
events_inputs_synth = $(FLOW_STAMPS)/events_copy
events_config_synth = echo '$(FLOW_DONT_USE)'
events_inputs_patch = $(FLOW_STAMPS)/events_synth $(FLOW_STAMPS)/synth $(EVENTS_DIR)/read_rule.v $(EVENTS_DIR)/read_rule.json \
  $(EVENTS_DIR)/expected.json $(addprefix $(FLOW_PROJECT)/scripts/,eco_netlist.py eco_diff.py eco_patch.py)
events_config_patch = true
events_inputs_eco = $(FLOW_STAMPS)/events_patch $(FLOW_STAMPS)/eco $(EVENTS_DIR)/eco.tcl $(FLOW_PROJECT)/flow/scan_common.tcl \
  $(FLOW_PROJECT)/constraints/func.sdc $(FLOW_PROJECT)/flow/final_rc.tcl
events_config_eco = { cat $(FLOW_CONFIG); echo '$(FLOW_DONT_USE) $(FLOW_FILL) $(FLOW_THREADS) $(EVENTS_ROUTE_THREADS)'; }

# the patched copy, with the events cases generated beside the released ones
events_run_copy = rm -rf $(EVENTS_COPY) && mkdir -p $(EVENTS_COPY)/tests && \
  cd $(FLOW_PROJECT) && cp -r design.json rtl tb model flow constraints $(EVENTS_COPY)/ && \
  cp -r tests/cases $(EVENTS_COPY)/tests/ && \
  cd $(EVENTS_COPY) && for patch in $(EVENTS_PATCHES); do patch -p1 --no-backup-if-mismatch < $$patch || exit 1; done && \
  python3 model/cases.py --out tests/cases $(EVENTS_CASES) && \
  python3 $(EVENTS_DIR)/design_json.py $(EVENTS_COPY)/design.json build/events/project > $(EVENTS_BUILD)/design.json

# synthesis of the copy with the released configuration
events_run_synth = rm -rf $(EVENTS_BUILD)/flow && $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(EVENTS_COPY)/flow/config.mk WORK_HOME=$(EVENTS_BUILD)/flow NUM_CORES=$(FLOW_THREADS) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)" do-yosys-canonicalize do-yosys do-1_synth

# the registers that the change adds and changes, and the cells that make it
events_run_patch = python3 $(FLOW_PROJECT)/scripts/eco_diff.py $(FLOW_RESULTS)/1_2_yosys.v $(EVENTS_SYNTH) \
  --json $(EVENTS_BUILD)/diff.json --expect $(EVENTS_DIR)/expected.json --work $(EVENTS_BUILD)/diff | tee $(EVENTS_BUILD)/diff.log && \
  python3 $(FLOW_PROJECT)/scripts/eco_patch.py $(FLOW_RESULTS)/1_2_yosys.v $(EVENTS_SYNTH) --diff $(EVENTS_BUILD)/diff.json \
  --rule $(EVENTS_DIR)/read_rule.v --map $(EVENTS_DIR)/read_rule.json --work $(EVENTS_BUILD)/patch \
  --json $(EVENTS_BUILD)/patch.json | tee $(EVENTS_BUILD)/patch.log

# the ECO on the released database; its routed and filled result is kept in
# build/events/round1 for the hold round
# 14 threads, as the closure ECO stage routes; a route repeats exactly only at
# a fixed thread count
EVENTS_ROUTE_THREADS = 14
EVENTS_ROUND1 = $(EVENTS_BUILD)/round1
events_run_eco = rm -rf $(EVENTS_RESULTS) $(EVENTS_ROUND1) && \
  PSA_START_ODB=$(RELEASED)/6_final.odb PSA_START_SPEF=$(RELEASED)/6_final.spef PSA_PATCH=$(EVENTS_BUILD)/patch.json \
  PSA_ROUTE_THREADS=$(EVENTS_ROUTE_THREADS) \
  $(ORFS) FLOW_VARIANT=events RUN_SCRIPT=$(EVENTS_DIR)/eco.tcl RUN_LOG_NAME_STEM=6_0_events run && \
  mkdir -p $(EVENTS_ROUND1) && cp $(EVENTS_RESULTS)/6_1_fill.odb $(EVENTS_RESULTS)/6_1_fill.sdc $(EVENTS_ROUND1)/

# The hold round on extracted parasitics: it changes nothing where hold is
# met, and repairs only with EVENTS_HOLD_REPAIR = 1, since its route stopped
# with signal 11 on run 10b's database. Then the report and the GDS, each in a
# make of its own, since under a parallel make the GDS step started before the
# report had written its DEF.
EVENTS_HOLD_MARGIN = 5
EVENTS_HOLD_REPAIR = 0
events_inputs_round = $(FLOW_STAMPS)/events_eco $(EVENTS_DIR)/eco_round.tcl $(FLOW_PROJECT)/flow/scan_common.tcl \
  $(FLOW_PROJECT)/constraints/func.sdc $(FLOW_PROJECT)/flow/final_rc.tcl
events_config_round = { cat $(FLOW_CONFIG); echo '$(FLOW_DONT_USE) $(FLOW_FILL) $(FLOW_THREADS) $(EVENTS_ROUTE_THREADS) $(EVENTS_HOLD_MARGIN) $(EVENTS_HOLD_REPAIR)'; }
events_run_round = test -f $(EVENTS_ROUND1)/6_1_fill.odb && \
  cp $(EVENTS_ROUND1)/6_1_fill.odb $(EVENTS_ROUND1)/6_1_fill.sdc $(EVENTS_RESULTS)/ && \
  rm -f $(EVENTS_RESULTS)/6_final.* $(EVENTS_RESULTS)/6_1_merged.gds && \
  PSA_ROUND_ODB=$(EVENTS_ROUND1)/6_1_fill.odb PSA_HOLD_MARGIN=$(EVENTS_HOLD_MARGIN) PSA_HOLD_REPAIR=$(EVENTS_HOLD_REPAIR) PSA_ROUTE_THREADS=$(EVENTS_ROUTE_THREADS) \
  $(ORFS) FLOW_VARIANT=events RUN_SCRIPT=$(EVENTS_DIR)/eco_round.tcl RUN_LOG_NAME_STEM=6_0_round run && \
  cp $(EVENTS_RESULTS)/6_1_fill.sdc $(EVENTS_RESULTS)/6_final.sdc && \
  $(ORFS) FLOW_VARIANT=events do-6_report && \
  $(ORFS) FLOW_VARIANT=events do-gds

define events_stage
.PHONY: events-$(1)
events-$(1): $$(FLOW_STAMPS)/events_$(1)

$$(FLOW_STAMPS)/events_$(1): $(foreach stage,$(2),$$(FLOW_STAMPS)/$(stage)) flow-always
	@mkdir -p $$(FLOW_STAMPS) $$(EVENTS_BUILD)
	@sum=$$$$({ cat $$(events_inputs_$(1)); $$(events_config_$(1)); } | sha256sum | cut -d' ' -f1); \
	if [ -f $$@ ] && [ "$$$$(cat $$@)" = "$$$$sum" ]; then \
	  echo "events $(1): inputs unchanged"; \
	else \
	  rm -f $$@ && ( set -o pipefail; $$(events_run_$(1)) ) && echo $$$$sum > $$@; \
	fi
endef

$(eval $(call events_stage,copy,))
$(eval $(call events_stage,synth,events_copy))
$(eval $(call events_stage,patch,events_synth synth))
$(eval $(call events_stage,eco,events_patch eco))
$(eval $(call events_stage,round,events_eco))
