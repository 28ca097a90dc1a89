export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_DIR = $(PROJECT_DIR)/flow

export PLATFORM = asap7
export DESIGN_NAME = painter_psa
export DESIGN_NICKNAME = painter_psa

# sources
export VERILOG_FILES := $(addprefix $(PROJECT_DIR)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_DIR)/design.json'))['files']))"))
export SYNTH_HDL_FRONTEND = slang

# constraints
# ORFS drops SDC_FILE after synthesis, so the hooks read the file under its own name.
export PSA_SDC = $(PROJECT_DIR)/constraints/func.sdc
# The flow closes the block at the 1.25 GHz grade's period (ps); sign-off
# times the same database at 800 and at 889 ps.
export PSA_CORE_PERIOD_PS = 800
export SDC_FILE = $(PSA_SDC)
export FLOW_SCAN_FREE = 1

# libraries and corners
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export PSA_MACROS = fakeram_256x64 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach m,$(PSA_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(PSA_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export GDS_ALLOW_EMPTY = fake.*
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
# The stock adder map and ABC's own pass inside synth give slow carry chains at this clock.
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export SYNTH_HIERARCHICAL = 0
# ABC's final mapping may use one level over the deepest path (flow/synth.tcl).
export SYNTH_SCRIPT = $(FLOW_DIR)/synth.tcl

# floorplan
# floorplan.py writes the outline and the plan of positions from the synthesized area.
-include $(WORK_HOME)/floorplan/outline.mk
export PSA_PLAN = $(WORK_HOME)/floorplan/plan.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/footprint.tcl
# The revision field's tie cells are kept from dead-logic removal and from
# the tie fanout repair, which would remove the unused cell of each pair.
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/keep_cells.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# placement
# Slice registers, then the spare-cell clusters, are placed and locked before
# global placement.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/place_fixed.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_post.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_connect.tcl
export PLACE_DENSITY = 0.62
# The improvement pass after legalization finds overlaps that the legalizer
# did not leave and then stops (bad optional access), so it is skipped.
export ENABLE_DPO = 0
export HOLD_SLACK_MARGIN = 10
# Slew and capacitance are repaired with 20% to spare, since placement and
# global-route estimates left four pins over the slew limit once extracted (run 05).
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
# Setup is repaired with 10 ps to spare from the clock tree on, so that power
# recovery above 40 ps and the step to extracted parasitics keep the release
# margin of 9.8 ps (run 13 read -23.8 ps at global route before repair).
export SETUP_SLACK_MARGIN = 10

# clock tree
# LVT buffers on an H-tree from the middle of the strip
# Leaf clusters of at most 16 registers within 20 um keep the leaf wires alike,
# which the port registers' skew limit needs. The clock gates are leaves of
# their own (clock_gates.tcl), clustered 8 to a buffer within 20 um, and the
# tree is built only from the clock ports, so no buffer goes below a gate.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size 16 -sink_clustering_max_diameter 20 \
  -macro_clustering_size 8 -macro_clustering_max_diameter 20 \
  -root_buf BUFx16f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -clk_nets {core_clk cfg_clk}
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl

# routing
export MIN_ROUTING_LAYER = M1
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_grt.tcl

# reports
export SKIP_REPORT_METRICS = 1
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_rc.tcl
