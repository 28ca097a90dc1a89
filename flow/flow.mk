ifeq ($(FLOW_HOME),)
$(error FLOW_HOME must name the flow folder of OpenROAD-flow-scripts)
endif
export FLOW_HOME
FLOW_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD = $(FLOW_PROJECT)/build/flow
FLOW_RESULTS = $(FLOW_BUILD)/results/asap7/painter_psa/base
FLOW_STAMPS = $(FLOW_BUILD)/stamps
FLOW_THREADS = 8

# The platform overwrites DONT_USE_CELLS from the design configuration, so it is
# given on the command line. DFFHQx4 has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Fill after routing is fillers alone. The platform appends decap cells to
# FILL_CELLS, and their M1 shapes short the routed M1 wires (run 05).
FLOW_FILL = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL

# The global route stage repairs hold only where it misses by more than
# 60 ps, and leaves the rest to the closure stage, which repairs on extracted
# parasitics with the HB delay cells free. In release 1.4's first build the
# global route estimate put the memories' write data 45 ps further under
# their hold than the routed block did (wd_in[22]: -49.5 ps estimated, about
# -4 ps routed without its buffers), and the stage added 750 BUFx2 chains,
# 0.28 mW at 1.25 GHz.
FLOW_ROUTE_HOLD_MARGIN = -60

# ORFS's goals run one after another (-j1): inside `make signoff`, which runs
# two sign-offs side by side, a parallel sub-make started do-1_synth before
# do-yosys had written the netlist, from an empty build folder.
ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_PROJECT)/flow/config.mk \
  WORK_HOME=$(FLOW_BUILD) \
  NUM_CORES=$(FLOW_THREADS) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)" \
  FILL_CELLS="$(FLOW_FILL)"

FLOW_RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(FLOW_PROJECT)/design.json'))['files']))")
FLOW_RTL := $(addprefix $(FLOW_PROJECT)/,$(FLOW_RTL_FILES))

# stage inputs
flow_inputs_synth = $(FLOW_RTL) $(FLOW_PROJECT)/constraints/func.sdc $(FLOW_PROJECT)/flow/synth.tcl
flow_inputs_floorplan = $(FLOW_STAMPS)/synth $(FLOW_PROJECT)/flow/floorplan.py \
  $(addprefix $(FLOW_PROJECT)/flow/,footprint.tcl keep_cells.tcl macros.tcl pdn.tcl scan_swap.tcl)
flow_inputs_place = $(FLOW_STAMPS)/floorplan \
  $(addprefix $(FLOW_PROJECT)/flow/,place_fixed.tcl slices.tcl spares.tcl spare_mix.tcl revision_pairs.tcl clock_gates.tcl global_place_post.tcl scan_common.tcl scan_stitch.tcl scan_enable.tcl place_connect.tcl)
flow_inputs_cts = $(FLOW_STAMPS)/place \
  $(addprefix $(FLOW_PROJECT)/flow/,pre_cts.tcl post_cts.tcl port_balance.tcl port_registers.tcl clock_balance.tcl \
    scan_common.tcl scan_restitch.tcl)
flow_inputs_route = $(FLOW_STAMPS)/cts $(FLOW_PROJECT)/flow/pre_grt.tcl $(FLOW_PROJECT)/flow/post_grt.tcl
flow_inputs_final = $(FLOW_STAMPS)/route $(FLOW_PROJECT)/flow/final_rc.tcl
flow_inputs_gds = $(FLOW_STAMPS)/final
flow_inputs_eco = $(FLOW_STAMPS)/route $(addprefix $(FLOW_PROJECT)/flow/,eco.tcl eco_procs.tcl eco_vt.tcl) \
  $(FLOW_PROJECT)/constraints/func.sdc \
  $(FLOW_PROJECT)/flow/final_rc.tcl

# Each stage also counts its own section of config.mk, and synthesis every
# line above the floorplan section and the RTL file list (design.json's bench
# is no input of the flow). Routing counts the cell lists and the
# thread count given on the command line, since the router's result depends
# on the thread count.
FLOW_CONFIG = $(FLOW_PROJECT)/flow/config.mk
flow_config_synth = { sed -n '1,/^\# floorplan/p' $(FLOW_CONFIG); echo '$(FLOW_RTL_FILES)'; }
flow_config_floorplan = sed -n '/^\# floorplan/,/^\# placement/p' $(FLOW_CONFIG)
flow_config_place = sed -n '/^\# placement/,/^\# clock tree/p' $(FLOW_CONFIG)
flow_config_cts = sed -n '/^\# clock tree/,/^\# routing/p' $(FLOW_CONFIG)
flow_config_route = { sed -n '/^\# routing/,/^\# reports/p' $(FLOW_CONFIG); echo '$(FLOW_DONT_USE) $(FLOW_FILL) $(FLOW_THREADS) $(FLOW_ROUTE_HOLD_MARGIN)'; }
flow_config_final = sed -n '/^\# reports/,$$p' $(FLOW_CONFIG)
flow_config_gds = true
flow_config_eco = { cat $(FLOW_CONFIG); echo '$(FLOW_DONT_USE) $(FLOW_FILL) $(FLOW_THREADS)'; }

# stage commands
flow_run_synth = $(ORFS) do-yosys-canonicalize do-yosys do-1_synth && \
  python3 $(FLOW_PROJECT)/flow/floorplan.py count --build $(FLOW_BUILD)
flow_run_floorplan = python3 $(FLOW_PROJECT)/flow/floorplan.py outline --build $(FLOW_BUILD) && \
  $(ORFS) do-floorplan
flow_run_place = $(ORFS) do-place
flow_run_cts = $(ORFS) do-cts
flow_run_route = $(ORFS) HOLD_SLACK_MARGIN=$(FLOW_ROUTE_HOLD_MARGIN) do-route
flow_run_final = $(ORFS) do-finish
flow_run_gds = $(ORFS) do-gds
# The ECO variant starts from the routed database, which it leaves as it is.
# ORFS's 6_final.sdc step copies the route stage's SDC, which the variant
# does not have, so the ECO's own SDC is copied instead.
# A result that still misses sign-off's timing or slew limits goes through
# a second pass (flow/eco_vt.tcl), which repairs setup by Vt alone on the
# first pass's extracted wires: the first pass repairs against placement
# estimates of the nets it changes, which ran 15 to 18 ps optimistic on
# setup at 800 ps in runs 25 and 26.
FLOW_ECO_RESULTS = $(FLOW_BUILD)/results/asap7/painter_psa/eco
FLOW_ECO_REPORTS = $(FLOW_BUILD)/reports/asap7/painter_psa/eco
flow_run_eco = rm -rf $(FLOW_ECO_RESULTS) && \
  $(ORFS) FLOW_VARIANT=eco RUN_SCRIPT=$(FLOW_PROJECT)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run && \
  if grep -q '^misses 1' $(FLOW_ECO_REPORTS)/eco_route.txt; then \
    mv $(FLOW_ECO_RESULTS)/6_1_fill.odb $(FLOW_ECO_RESULTS)/6_0_pass1.odb && \
    PSA_ECO_INPUT=$(FLOW_ECO_RESULTS)/6_0_pass1.odb \
      $(ORFS) FLOW_VARIANT=eco RUN_SCRIPT=$(FLOW_PROJECT)/flow/eco_vt.tcl RUN_LOG_NAME_STEM=6_0_eco_vt run; \
  fi && \
  cp $(FLOW_ECO_RESULTS)/6_1_fill.sdc $(FLOW_ECO_RESULTS)/6_final.sdc && \
  $(ORFS) FLOW_VARIANT=eco do-6_report && $(ORFS) FLOW_VARIANT=eco do-gds

# A stage runs again only when the content of its inputs changes. Its stamp
# holds their checksum, and the next stage counts that stamp among its inputs.
define flow_stage
.PHONY: $(1)
$(1): $$(FLOW_STAMPS)/$(1)

$$(FLOW_STAMPS)/$(1): $(if $(2),$$(FLOW_STAMPS)/$(2)) flow-always
	@mkdir -p $$(FLOW_STAMPS)
	@sum=$$$$({ cat $$(flow_inputs_$(1)); $$(flow_config_$(1)); } | sha256sum | cut -d' ' -f1); \
	if [ -f $$@ ] && [ "$$$$(cat $$@)" = "$$$$sum" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $$@ && touch $$(FLOW_BUILD)/RUNNING && \
	  { $$(flow_run_$(1)); status=$$$$?; rm -f $$(FLOW_BUILD)/RUNNING; } && \
	  [ $$$$status -eq 0 ] && echo $$$$sum > $$@; \
	fi
endef

.PHONY: flow-always
flow-always:

$(eval $(call flow_stage,synth,))
$(eval $(call flow_stage,floorplan,synth))
$(eval $(call flow_stage,place,floorplan))
$(eval $(call flow_stage,cts,place))
$(eval $(call flow_stage,route,cts))
$(eval $(call flow_stage,final,route))
$(eval $(call flow_stage,gds,final))
$(eval $(call flow_stage,eco,route))

# global route alone, to judge a change of the earlier stages there
.PHONY: grt-only
grt-only: $(FLOW_STAMPS)/cts
	$(ORFS) do-5_1_grt

# placed design checks and picture
.PHONY: check-floorplan check-slices picture routed-picture
check-floorplan: $(FLOW_STAMPS)/place
	python3 $(FLOW_PROJECT)/scripts/check_floorplan.py $(FLOW_RESULTS)/3_place.odb --build $(FLOW_BUILD)

check-slices: $(FLOW_STAMPS)/place
	python3 $(FLOW_PROJECT)/scripts/check_slice_sites.py $(FLOW_RESULTS)/3_place.odb \
	  --sites $(FLOW_BUILD)/floorplan/slice_sites.tsv

picture: $(FLOW_STAMPS)/place
	PSA_ODB=$(FLOW_RESULTS)/3_place.odb PSA_PICTURE=$(FLOW_BUILD)/placed.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit $(FLOW_PROJECT)/flow/picture.tcl
	convert $(FLOW_BUILD)/placed.png -filter Box -resize 800x -colors 32 -strip $(FLOW_BUILD)/placed.png

routed-picture: $(FLOW_STAMPS)/eco
	PSA_ODB=$(FLOW_BUILD)/results/asap7/painter_psa/eco/6_final.odb PSA_PICTURE=$(FLOW_BUILD)/routed.png \
	  PSA_LAYERS="M2 M3 M4 M5 M6 M7" PSA_CLOCK=1 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit $(FLOW_PROJECT)/flow/picture.tcl
	convert $(FLOW_BUILD)/routed.png -filter Box -resize 1000x -colors 64 -strip $(FLOW_BUILD)/routed.png

# spare clusters on the placed block; a copy without the cluster whose
# absence moves the registers furthest must fail on the distance
.PHONY: check-spares check-spares-bad check-spares-routed
CHECK_SPARES = openroad -no_init -no_splash -exit $(FLOW_PROJECT)/scripts/check_spares.tcl
check-spares: $(FLOW_STAMPS)/place
	PSA_ODB=$(FLOW_RESULTS)/3_place.odb $(CHECK_SPARES) > $(FLOW_BUILD)/check_spares.log; status=$$?; \
	  sed -n '/^ok \|^FAIL\|^spares:/p' $(FLOW_BUILD)/check_spares.log; exit $$status

check-spares-bad: $(FLOW_STAMPS)/place
	PSA_ODB=$(FLOW_RESULTS)/3_place.odb PSA_PERTURB=remove-cluster $(CHECK_SPARES) > $(FLOW_BUILD)/check_spares_bad.log; test $$? -eq 1
	grep -q '^FAIL every register within 30 um of a complete cluster' $(FLOW_BUILD)/check_spares_bad.log

check-spares-routed: $(FLOW_STAMPS)/eco
	PSA_ODB=$(FLOW_ECO_RESULTS)/6_final.odb $(CHECK_SPARES) > $(FLOW_BUILD)/check_spares_routed.log; status=$$?; \
	  sed -n '/^ok \|^FAIL\|^spares:/p' $(FLOW_BUILD)/check_spares_routed.log; exit $$status

# routed block with the spare clusters and the revision pairs highlighted
.PHONY: spares-picture
spares-picture: $(FLOW_STAMPS)/eco
	PSA_ODB=$(FLOW_BUILD)/results/asap7/painter_psa/eco/6_final.odb PSA_PICTURE=$(FLOW_BUILD)/spares.png \
	  PSA_HIGHLIGHT="spare_c* u_regs.u_revision.*" \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit $(FLOW_PROJECT)/flow/picture.tcl
	convert $(FLOW_BUILD)/spares.png -filter Box -resize 1000x -colors 64 -strip $(FLOW_BUILD)/spares.png
