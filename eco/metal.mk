# release 1.4.1 on a patched copy of release 1.4

METAL_DIR := $(FLOW_PROJECT)/eco
METAL_BUILD = $(FLOW_PROJECT)/build/metal
METAL_COPY = $(METAL_BUILD)/project
METAL_STAMPS = $(METAL_BUILD)/stamps
METAL_SYNTH = $(METAL_BUILD)/flow/results/asap7/painter_psa/base/1_2_yosys.v
METAL_PATCHES := $(addprefix $(METAL_DIR)/,rtl.patch model.patch bench.patch)
METAL_THREADS ?= 4

# regs reads ID, so it is generated again with the new value. The EVENTS
# cases of release 1.4 are kept as they are, and the patched model must give
# them unchanged.
METAL_CASES := regs evclearall evclearone evclearedge evclearsat
METAL_KEPT_CASES := evflags evclear evsaturate evresets
METAL_SOURCES := design.json rtl tb model flow constraints tests/cases

# stage inputs
metal_inputs_copy = cd $(FLOW_PROJECT) && \
  files=$$(find $(METAL_SOURCES) -type f ! -path '*/__pycache__/*' | sort) && \
  echo "$$files" && cat $$files $(METAL_PATCHES) $(METAL_DIR)/design_json.py scripts/grade_design.py
metal_inputs_synth = cd $(METAL_COPY) && \
  cat design.json $$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
    constraints/func.sdc && \
  sed -n '1,/^\# floorplan/p' flow/config.mk && echo '$(FLOW_DONT_USE) $(METAL_THREADS)'

# the copy, its patches and its cases
metal_run_copy = rm -rf $(METAL_COPY) $(METAL_BUILD)/kept && mkdir -p $(METAL_COPY)/tests && \
  cd $(FLOW_PROJECT) && cp -r design.json rtl tb model flow constraints $(METAL_COPY)/ && \
  cp -r tests/cases $(METAL_COPY)/tests/ && rm -rf $(METAL_COPY)/model/__pycache__ && \
  cd $(METAL_COPY) && for patch in $(METAL_PATCHES); do patch -p1 --no-backup-if-mismatch < $$patch || exit 1; done && \
  PYTHONDONTWRITEBYTECODE=1 python3 model/cases.py --out tests/cases $(METAL_CASES) > $(METAL_BUILD)/cases.log && \
  PYTHONDONTWRITEBYTECODE=1 python3 model/cases.py --out $(METAL_BUILD)/kept $(METAL_KEPT_CASES) > $(METAL_BUILD)/kept.log && \
  for case in $(METAL_KEPT_CASES); do diff -r -q $(METAL_BUILD)/kept/$$case tests/cases/$$case || exit 1; done && \
  echo "metal-copy: $(METAL_KEPT_CASES) equal release 1.4's cases" && \
  cd $(FLOW_PROJECT) && python3 $(METAL_DIR)/design_json.py build/metal/project build/metal

# Synthesis of the copy with the project's configuration. The counters must
# stay four modules, since the ECO changes the clear of each on its own.
METAL_COUNTER = psa_event_counter.painter_psa.u_regs.u_events.g_counter.[0-3]..u_counter
metal_run_synth = rm -rf $(METAL_BUILD)/flow && $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(METAL_COPY)/flow/config.mk WORK_HOME=$(METAL_BUILD)/flow NUM_CORES=$(METAL_THREADS) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)" do-yosys-canonicalize do-yosys do-1_synth > $(METAL_BUILD)/synth.log 2>&1 && \
  modules=$$(grep -c '^module .$(METAL_COUNTER) ' $(METAL_SYNTH)) && \
  instances=$$(grep -c '^ *.$(METAL_COUNTER)  *.u_regs.u_events.g_counter' $(METAL_SYNTH)) && \
  echo "metal-synth: $$modules psa_event_counter modules, $$instances instances" && \
  [ "$$modules" = 4 ] && [ "$$instances" = 4 ]

define metal_stage
.PHONY: metal-$(1)
metal-$(1): $$(METAL_STAMPS)/$(1)

$$(METAL_STAMPS)/$(1): $(if $(2),$$(METAL_STAMPS)/$(2)) flow-always
	@mkdir -p $$(METAL_STAMPS)
	@sum=$$$$( ( $$(metal_inputs_$(1)) ) | sha256sum | cut -d' ' -f1); \
	if [ -f $$@ ] && [ "$$$$(cat $$@)" = "$$$$sum" ]; then \
	  echo "metal-$(1): inputs unchanged"; \
	else \
	  rm -f $$@ && ( set -o pipefail; $$(metal_run_$(1)) ) && echo $$$$sum > $$@; \
	fi
endef

$(eval $(call metal_stage,copy,))
$(eval $(call metal_stage,synth,copy))

# Sign-off of the copy's function at both grades. The bench check runs only
# design.json's twelve runs, and the extra benches run under coverage and
# mutants, so coverage is taken at both grades to run all twenty at each.
METAL_CONFIG := signoff/painter_psa_metal.toml
METAL_CONFIG_1G25 := signoff/painter_psa_metal_1g25.toml

.PHONY: metal-bench metal-mutants metal-coverage
metal-bench: metal-copy
	signoff run $(METAL_CONFIG) -j $(METAL_THREADS) --only lock,design,bench --out build/signoff/metal_bench
	signoff run $(METAL_CONFIG_1G25) -j $(METAL_THREADS) --only lock,design,bench --out build/signoff/metal_bench_1g25

metal-mutants: metal-copy
	signoff run $(METAL_CONFIG) -j $(METAL_THREADS) --only mutants --out build/signoff/metal_mutants

metal-coverage: metal-copy
	signoff run $(METAL_CONFIG) -j $(METAL_THREADS) --only coverage --out build/signoff/metal_coverage
	signoff run $(METAL_CONFIG_1G25) -j $(METAL_THREADS) --only coverage --out build/signoff/metal_coverage_1g25

# own scripts on release 1.4.1's routed block: the checks of the routed
# block, the scan chains and the slack through the change's nets at both
# grades; the slack report must fail on release 1.4, which has no such net
METAL_RESULTS := build/flow/results/asap7/painter_psa/metal
METAL_ROUTED := $(METAL_RESULTS)/6_final.odb
ECO_PATHS = PSA_SDC=constraints/func.sdc FLOW_HOME=$(FLOW_HOME) openroad -no_init -no_splash -exit -threads 2 scripts/eco_paths.tcl

.PHONY: own-metal eco-paths eco-paths-bad
own-metal: metal eco-paths eco-paths-bad
	$(MAKE) metal-layers
	$(MAKE) check-routed RESULTS=$(METAL_RESULTS) ROUTED=$(METAL_ROUTED) PORT_SKEW_LOG=build/flow/port_skew_metal
	$(MAKE) scan-shift SCAN_NETLIST=$(METAL_ROUTED) SCAN_OUT=build/scan_metal

eco-paths: metal
	for period in 800 889; do for corner in slow fast; do \
	  PSA_CORE_PERIOD_PS=$$period PSA_CORNER=$$corner PSA_ODB=$(METAL_ROUTED) PSA_SPEF=$(METAL_RESULTS)/6_final.spef \
	  $(ECO_PATHS) > build/flow/eco_paths_$${period}_$$corner.log || exit 1; \
	  sed -n '/^corner /,$$p' build/flow/eco_paths_$${period}_$$corner.log; done; done

eco-paths-bad: eco
	! PSA_CORE_PERIOD_PS=800 PSA_CORNER=slow PSA_ODB=$(ROUTED) PSA_SPEF=$(RESULTS)/6_final.spef $(ECO_PATHS) > build/flow/eco_paths_bad.log
	grep -q '^FAIL no net matches eco_' build/flow/eco_paths_bad.log

