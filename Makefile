PYTHON ?= python3
SHELL := /bin/bash
CONFIG := signoff/painter_psa.toml
CONFIG_1G25 := signoff/painter_psa_1g25.toml
SIGNOFF_CORES ?= 8
SIGNOFF_ARGS ?=

-include flow/flow.mk
-include tests/mend/mend.mk

# the core_clk period (ps) that the flow closes at, from flow/config.mk, for
# the own scripts that read the SDC
export PSA_CORE_PERIOD_PS := $(shell sed -n 's/^export PSA_CORE_PERIOD_PS = //p' flow/config.mk)
ifeq ($(PSA_CORE_PERIOD_PS),)
$(error flow/config.mk sets no PSA_CORE_PERIOD_PS)
endif

.PHONY: ci model-test cases bench bench-1g25 mutants coverage coverage-1g25 early check-placed check-own signoff reset-xsim reset-xsim-bad

model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider model/test_model.py

cases:
	$(PYTHON) model/cases.py

bench:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/bench
	signoff run $(CONFIG_1G25) -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/bench_1g25

mutants:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,mutants --out build/signoff/mutants

bench-1g25:
	signoff run $(CONFIG_1G25) -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/bench_1g25

coverage:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --only coverage --out build/signoff/coverage

# The bench check runs only design.json's runs; the extra bench runs under
# coverage, so coverage is taken at the faster grade too.
coverage-1g25:
	signoff run $(CONFIG_1G25) -j $(SIGNOFF_CORES) --only coverage --out build/signoff/coverage_1g25

# every stage from a clean checkout to GDS, then sign-off at both speed
# grades side by side, and the own scripts
SIGNOFF_RUNS := signoff signoff_1g25
.PHONY: signoff signoff-run
signoff:
	rm -f $(foreach run,$(SIGNOFF_RUNS),build/$(run).status)
	-$(MAKE) signoff-run
	$(MAKE) -k own-routed
	for run in $(SIGNOFF_RUNS); do test "$$(cat build/$$run.status)" = 0 || exit 1; done

# Two runs of 7 threads side by side leave a core of the 15 free.
SIGNOFF_PAIR_CORES ?= 7
signoff_pair = ( signoff run $(1) -j $(SIGNOFF_PAIR_CORES) $(SIGNOFF_ARGS) > build/$(2).log 2>&1; echo $$? > build/$(2).status ) & \
  ( signoff run $(3) -j $(SIGNOFF_PAIR_CORES) $(SIGNOFF_ARGS) > build/$(4).log 2>&1; echo $$? > build/$(4).status ) & \
  wait; tail -n 3 build/$(2).log build/$(4).log

signoff-run: eco
	$(call signoff_pair,$(CONFIG),signoff,$(CONFIG_1G25),signoff_1g25)

# four-state reset simulation in Icarus
reset-xsim:
	scripts/reset_xsim.sh

# The reset simulation must end in FAIL without a cfg reset and with a 2-cycle
# core reset. The tail line rejects a build failure as the expected failure.
reset-xsim-bad:
	! scripts/reset_xsim.sh --break no_cfg_reset
	tail -n 1 build/xsim/reset_xsim_no_cfg_reset.log | grep -q '^FAIL:'
	! scripts/reset_xsim.sh --break short_core_reset
	tail -n 1 build/xsim/reset_xsim_short_core_reset.log | grep -q '^FAIL:'

PLACED := build/flow/results/asap7/painter_psa/base/3_place.odb

# constraints and taps of the placed design, in func and shift, at both grades
early: place
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --early $(PLACED) --out build/signoff/early
	signoff run $(CONFIG_1G25) -j $(SIGNOFF_CORES) --early $(PLACED) --out build/signoff/early_1g25

check-placed: place
	PSA_ODB=$(PLACED) openroad -no_init -no_splash -exit scripts/check_placed.tcl

# each own check must fail on a broken copy of the placed design
check-own: place
	! python3 scripts/check_floorplan.py $(PLACED) --perturb rotate-score > build/flow/perturb_rotate.log
	! python3 scripts/check_floorplan.py $(PLACED) --perturb move-pin > build/flow/perturb_pin.log
	! python3 scripts/check_floorplan.py $(PLACED) --perturb bare-scan-in > build/flow/perturb_scan_in.log
	grep -q '^FAIL chain 3: scan_in\[3\] reaches its first flop through a buffer' build/flow/perturb_scan_in.log
	! PSA_ODB=$(PLACED) PSA_PERTURB=slvt openroad -no_init -no_splash -exit scripts/check_placed.tcl > build/flow/perturb_slvt.log
	! python3 scripts/check_slice_sites.py $(PLACED) --sites build/flow/floorplan/slice_sites.tsv --move 60 > build/flow/perturb_slices.log

# scan shift through every chain of the routed design, or of SCAN_NETLIST;
# it waits for the ECO stage (from an empty build folder it had run first
# and found no netlist)
SCAN_NETLIST ?= build/flow/results/asap7/painter_psa/eco/6_final.odb
SCAN_OUT ?= build/scan

.PHONY: scan-shift scan-shift-bad
scan-shift: eco
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/scan_shift.py $(SCAN_NETLIST) --out $(SCAN_OUT)

# The broken copy must fail on its chains (status 1), not on a setup error (status 2).
scan-shift-bad: eco
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/scan_shift.py $(SCAN_NETLIST) --out $(SCAN_OUT) --break-link; test $$? -eq 1

# design_1g25.json is written from design.json by scripts/grade_design.py; a
# copy with the 1.125 GHz period must fail the comparison.
.PHONY: design-grades
design-grades:
	$(PYTHON) scripts/grade_design.py --check
	rm -rf build/grade_bad && mkdir -p build/grade_bad && cp design.json build/grade_bad/
	sed 's/"period_ns": 0.8,/"period_ns": 0.889,/' design_1g25.json > build/grade_bad/design_1g25.json
	! $(PYTHON) scripts/grade_design.py --check --root build/grade_bad 2> build/grade_bad/check.log
	grep -q 'design_1g25.json differs from design.json' build/grade_bad/check.log

ci: design-grades model-test mend-tests mend-tests-bad mutants bench-1g25 coverage coverage-1g25 reset-xsim reset-xsim-bad triage-bad place early check-placed check-floorplan check-slices check-own check-spares check-spares-bad

# own scripts on the routed design
BASE_RESULTS := build/flow/results/asap7/painter_psa/base
RESULTS := build/flow/results/asap7/painter_psa/eco
ROUTED := $(RESULTS)/6_final.odb
PORT_SKEW = PSA_SDC=constraints/func.sdc openroad -no_init -no_splash -exit scripts/port_skew.tcl

.PHONY: port-skew port-skew-routed check-routed check-own-routed own-routed

# IN and OUT rows against the mean clock arrival, one corner a session
port-skew: cts
	for corner in slow fast; do PSA_CORNER=$$corner PSA_ODB=$(BASE_RESULTS)/4_cts.odb $(PORT_SKEW) > build/flow/port_skew_cts_$$corner.log || exit 1; tail -4 build/flow/port_skew_cts_$$corner.log; done

PORT_SKEW_LOG ?= build/flow/port_skew_routed
port-skew-routed: eco
	for corner in slow fast; do PSA_CORNER=$$corner PSA_ODB=$(ROUTED) PSA_SPEF=$(RESULTS)/6_final.spef $(PORT_SKEW) > $(PORT_SKEW_LOG)_$$corner.log || exit 1; tail -4 $(PORT_SKEW_LOG)_$$corner.log; done

check-routed: eco port-skew-routed
	PSA_ODB=$(ROUTED) openroad -no_init -no_splash -exit scripts/check_placed.tcl
	python3 scripts/check_floorplan.py $(ROUTED) --build build/flow
	python3 scripts/check_slice_sites.py $(ROUTED) --sites build/flow/floorplan/slice_sites.tsv

# each check must fail on a broken copy of the routed design
check-own-routed: eco
	! PSA_CORNER=slow PSA_ODB=$(ROUTED) PSA_SPEF=$(RESULTS)/6_final.spef PSA_PERTURB=late $(PORT_SKEW) > build/flow/perturb_port_skew.log
	grep -q '^perturbed' build/flow/perturb_port_skew.log && grep -q '^FAIL row in ' build/flow/perturb_port_skew.log
	! python3 scripts/check_slice_sites.py $(ROUTED) --sites build/flow/floorplan/slice_sites.tsv --move 60 > build/flow/perturb_slices_routed.log
	! PSA_ODB=$(ROUTED) PSA_PERTURB=slvt openroad -no_init -no_splash -exit scripts/check_placed.tcl > build/flow/perturb_slvt_routed.log
	! PSA_CORNER=slow PSA_ODB=$(ROUTED) PSA_SPEF=$(RESULTS)/6_final.spef PSA_LIMIT_PS=1 $(CLOCK_INSERTION) > build/flow/perturb_clock_insertion.log
	grep -q '^FAIL register spread' build/flow/perturb_clock_insertion.log
	! PSA_CORNER=slow PSA_ODB=$(ROUTED) PSA_SPEF=$(RESULTS)/6_final.spef PSA_ESTIMATE_PS=0 $(CLOCK_INSERTION) > build/flow/perturb_clock_estimate.log
	grep -q '^FAIL register spread .* from the estimate of 0 ps' build/flow/perturb_clock_estimate.log
	! PSA_CORNER=fast PSA_ODB=$(ROUTED) PSA_SPEF=$(RESULTS)/6_final.spef PSA_HOLD_LIMIT=1 $(HOLD_CAUSES) > build/flow/perturb_hold_limit.log
	grep -q '^FAIL .* hold buffers, over the limit of 1' build/flow/perturb_hold_limit.log
	$(MAKE) scan-shift-bad reset-xsim-bad

own-routed: eco reset-xsim scan-shift check-routed check-spares-routed clock-insertion-routed check-own-routed recovery-targets

# core_clk insertion delay at every register and memory, one corner a session
CLOCK_INSERTION = PSA_SDC=constraints/func.sdc openroad -no_init -no_splash -exit -threads 2 scripts/clock_insertion.tcl

.PHONY: clock-insertion clock-insertion-routed
clock-insertion: cts
	for corner in slow fast; do PSA_CORNER=$$corner PSA_ODB=$(BASE_RESULTS)/4_cts.odb $(CLOCK_INSERTION) > build/flow/clock_insertion_cts_$$corner.log || exit 1; sed -n '/^corner /,/^all /p;/^clock insertion/p' build/flow/clock_insertion_cts_$$corner.log; done

# CLOCK_LIST names sinks to list one by one, such as the gated EVENTS counters.
CLOCK_LIST ?= *u_regs.u_events.*
CLOCK_LOG ?= build/flow/clock_insertion_routed
clock-insertion-routed: eco
	for corner in slow fast; do PSA_CORNER=$$corner PSA_ODB=$(ROUTED) PSA_SPEF=$(RESULTS)/6_final.spef PSA_LIST='$(CLOCK_LIST)' $(CLOCK_INSERTION) > $(CLOCK_LOG)_$$corner.log || exit 1; sed -n '/^corner /,/^all /p;/^sinks matching/,/^listed/p;/^clock insertion/p' $(CLOCK_LOG)_$$corner.log; done

# The own targets on the routed block: hold buffers in the final netlist,
# the routed spread of core_clk at SS against its limit and against the
# clock tree stage's estimate, which is made on a global route of that
# stage's database as the balance makes it, and the closure stage's route. A miss stands in signoff/pending under its key (hold_buffers,
# clock_spread, closure_reroute).
HOLD_LIMIT := 1150
SPREAD_LIMIT_PS := 40
ECO_REPORTS := build/flow/reports/asap7/painter_psa/eco
HOLD_CAUSES = PSA_SDC=constraints/func.sdc FLOW_HOME=$(FLOW_HOME) openroad -no_init -no_splash -exit -threads 2 scripts/hold_causes.tcl

.PHONY: recovery-targets hold-target spread-target closure-report
recovery-targets:
	$(MAKE) -k hold-target spread-target closure-report

hold-target: eco
	PSA_CORNER=fast PSA_ODB=$(ROUTED) PSA_SPEF=$(RESULTS)/6_final.spef PSA_HOLD_LIMIT=$(HOLD_LIMIT) $(HOLD_CAUSES) \
	  > build/flow/hold_causes_routed.log; status=$$?; \
	  sed -n '/^hold buffers in/,/^all /p;/^ok /p;/^FAIL/p;/^hold causes:/p' build/flow/hold_causes_routed.log; exit $$status

spread-target: eco
	PSA_CORNER=slow PSA_ODB=$(BASE_RESULTS)/4_cts.odb PSA_SPEF=global_route $(CLOCK_INSERTION) > build/flow/clock_estimate_slow.log
	estimate=$$(awk '$$1 == "registers" {print $$6}' build/flow/clock_estimate_slow.log); \
	  PSA_CORNER=slow PSA_ODB=$(ROUTED) PSA_SPEF=$(RESULTS)/6_final.spef PSA_LIMIT_PS=$(SPREAD_LIMIT_PS) PSA_ESTIMATE_PS=$$estimate \
	  $(CLOCK_INSERTION) > build/flow/clock_spread_routed.log; status=$$?; \
	  sed -n '/^corner /,/^all /p;/^ok /p;/^FAIL/p;/^clock insertion:/p' build/flow/clock_spread_routed.log; exit $$status

closure-report: eco
	cat $(ECO_REPORTS)/eco_route.txt

# power of the last whole sign-off run by group of cells, for the run records
.PHONY: power-groups
power-groups:
	$(PYTHON) scripts/power_groups.py build/signoff/painter_psa/power/instances.tsv --odb $(ROUTED) \
	  --json build/flow/power_groups.json | tee build/flow/power_groups.log; test $${PIPESTATUS[0]} -eq 0

# combinational area of the synthesized netlist by unit (scripts/area_by_unit.py)
AREA_LIBS = $(foreach g,AO INVBUF OA SEQ SIMPLE,$(foreach v,LVT SLVT,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(g)_$(v)_SS_nldm_*.lib*))) \
  $(foreach m,fakeram_256x64 fakeregfile_128x64,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(m).lib)
.PHONY: area-units
area-units: synth
	$(PYTHON) scripts/area_by_unit.py $(BASE_RESULTS)/1_2_yosys.v --liberty $(AREA_LIBS) | tee build/flow/area_units.txt; \
	  test $${PIPESTATUS[0]} -eq 0

# hand-off views of the routed block
HANDOFF := build/handoff
HANDOFF_ODB ?= $(ROUTED)
HANDOFF_GDS ?= $(RESULTS)/6_final.gds

# Each speed grade gets SDCs of its own, at the core_clk period (ps) of its
# sign-off configuration, as GRADE:PERIOD.
grade_period = $(shell sed -n 's/^vars = { PSA_CORE_PERIOD_PS = "\([0-9.]*\)" }$$/\1/p' $(1) | sort -u)
HANDOFF_GRADES := 1g125:$(call grade_period,$(CONFIG)) 1g25:$(call grade_period,$(CONFIG_1G25))
ifneq ($(words $(subst :, ,$(HANDOFF_GRADES))),4)
$(error each sign-off configuration must set one PSA_CORE_PERIOD_PS, not $(HANDOFF_GRADES))
endif
HANDOFF_CHECK = FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/check_handoff.py --handoff $(HANDOFF) --odb $(HANDOFF_ODB) \
  --grades $(HANDOFF_GRADES)

# The views go to build/handoff and are read back by the hand-off check. The
# Liberty is written at the flow's period and holds at both grades.
.PHONY: handoff handoff-views handoff-check handoff-bad
handoff: eco
	$(MAKE) handoff-views handoff-check lef-compare

handoff-views:
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/work
	for corner in slow fast; do FLOW_HOME=$(FLOW_HOME) PSA_CORNER=$$corner PSA_ODB=$(HANDOFF_ODB) PSA_GDS=$(HANDOFF_GDS) \
	  PSA_SDC=constraints/func.sdc PSA_CORE_PERIOD_PS=$(PSA_CORE_PERIOD_PS) PSA_HANDOFF=$(HANDOFF) \
	  openroad -no_init -no_splash -threads 2 -exit flow/handoff.tcl > $(HANDOFF)/work/handoff_$$corner.log || exit 1; done
	for grade in $(HANDOFF_GRADES); do FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/handoff_sdc.py --odb $(HANDOFF_ODB) --out $(HANDOFF) \
	  --spef-slow $(HANDOFF)/painter_psa_slow.spef --spef-fast $(HANDOFF)/painter_psa_fast.spef \
	  --grade $${grade%:*} --period $${grade#*:} constraints/func.sdc constraints/shift.sdc || exit 1; done

handoff-check:
	$(HANDOFF_CHECK) | tee $(HANDOFF)/work/check.log; test $${PIPESTATUS[0]} -eq 0

# Release 1.2's pins, their order and the outline against release 1.1's
# table (tests/cases/release11_pins.tsv, written by scripts/lef_pins.py from
# release 1.1's LEF abstract); a copy with two pins swapped must fail.
.PHONY: lef-compare
lef-compare:
	$(PYTHON) scripts/lef_pins.py $(HANDOFF)/painter_psa.lef --against tests/cases/release11_pins.tsv | tee $(HANDOFF)/work/lef_compare.log; test $${PIPESTATUS[0]} -eq 0
	$(PYTHON) scripts/lef_pins.py $(HANDOFF)/painter_psa.lef --against tests/cases/release11_pins.tsv --break-pins > $(HANDOFF)/work/lef_compare_bad.log; test $$? -eq 1

# Each broken copy must fail on its view (status 1), not on a setup error (status 2).
handoff-bad:
	$(HANDOFF_CHECK) --break swap-pins --work $(HANDOFF)/work/bad_pins > $(HANDOFF)/work/bad_pins.log; test $$? -eq 1
	grep -q '^FAIL sym_in_data on the north edge in bit order' $(HANDOFF)/work/bad_pins.log
	$(HANDOFF_CHECK) --break edit-arc --work $(HANDOFF)/work/bad_arc > $(HANDOFF)/work/bad_arc.log; test $$? -eq 1
	grep -q '^FAIL SS: Liberty against the routed block' $(HANDOFF)/work/bad_arc.log

# failing and near-failing endpoints of the last sign-off and flow run
.PHONY: triage triage-bad
triage:
	$(PYTHON) scripts/timing_triage.py --json build/timing_triage.json

# The cut case must pass, and a copy whose hold.rpt breaks off inside a path
# must stop the triage with status 2 at that file and line.
TRIAGE_CASE := tests/cases/triage/func_ff
TRIAGE_BAD := build/triage_bad
triage-bad:
	$(PYTHON) scripts/timing_triage.py --only signoff --signoff $(TRIAGE_CASE) > /dev/null
	rm -rf $(TRIAGE_BAD) && mkdir -p build && cp -r $(TRIAGE_CASE) $(TRIAGE_BAD)
	head -n 80 $(TRIAGE_CASE)/timing/func/FF/hold.rpt > $(TRIAGE_BAD)/timing/func/FF/hold.rpt
	$(PYTHON) scripts/timing_triage.py --only signoff --signoff $(TRIAGE_BAD) 2> $(TRIAGE_BAD).log; test $$? -eq 2
	grep -q 'hold.rpt:80: the path from line 54 ends without a slack line' $(TRIAGE_BAD).log
