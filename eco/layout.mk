# Release 1.4.1 in metal alone on release 1.4's routed database, which the
# stage leaves as it is. The route repeats exactly only at a fixed thread count.
FLOW_METAL_RESULTS = $(FLOW_BUILD)/results/asap7/painter_psa/metal
flow_inputs_metal = $(FLOW_STAMPS)/eco $(FLOW_PROJECT)/eco/metal.tcl $(FLOW_PROJECT)/flow/final_rc.tcl
flow_config_metal = { sed -n '/^\# reports/,$$p' $(FLOW_CONFIG); echo '$(FLOW_THREADS)'; }
flow_run_metal = rm -rf $(FLOW_METAL_RESULTS) && \
  PSA_START_ODB=$(FLOW_ECO_RESULTS)/6_final.odb \
  $(ORFS) FLOW_VARIANT=metal RUN_SCRIPT=$(FLOW_PROJECT)/eco/metal.tcl RUN_LOG_NAME_STEM=6_0_metal run && \
  test -f $(FLOW_METAL_RESULTS)/6_1_fill.odb && \
  cp $(FLOW_METAL_RESULTS)/6_1_fill.sdc $(FLOW_METAL_RESULTS)/6_final.sdc && \
  $(ORFS) FLOW_VARIANT=metal do-6_report && $(ORFS) FLOW_VARIANT=metal do-gds

$(eval $(call flow_stage,metal,eco))

# wires and vias of release 1.4.1 against release 1.4, by layer, for the
# run record; M5 and above must be as they were
.PHONY: metal-layers
metal-layers: $(FLOW_STAMPS)/metal
	python3 $(FLOW_PROJECT)/scripts/layer_changes.py $(FLOW_ECO_RESULTS)/6_final.def $(FLOW_METAL_RESULTS)/6_final.def \
	  --keep V4 M5 V5 M6 V6 M7 V7 M8 V8 M9 | tee $(FLOW_BUILD)/metal_layers.log; test $${PIPESTATUS[0]} -eq 0
