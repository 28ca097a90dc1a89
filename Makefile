PYTHON ?= python3
CONFIG := signoff/painter_psa.toml
SIGNOFF_CORES ?= 8

-include flow/flow.mk

.PHONY: ci model-test cases bench mutants coverage early check-placed check-own signoff reset-xsim reset-xsim-bad

model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider model/test_model.py

cases:
	$(PYTHON) model/cases.py

bench:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,mutants --out build/signoff/mutants

coverage:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --only coverage --out build/signoff/coverage

signoff:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES)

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

# constraints and taps of the placed design, in func and shift
early: place
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --early $(PLACED) --out build/signoff/early

check-placed: place
	PSA_ODB=$(PLACED) openroad -no_init -no_splash -exit scripts/check_placed.tcl

# each own check must fail on a broken copy of the placed design
check-own: place
	! python3 scripts/check_floorplan.py $(PLACED) --perturb rotate-score > build/flow/perturb_rotate.log
	! python3 scripts/check_floorplan.py $(PLACED) --perturb move-pin > build/flow/perturb_pin.log
	! PSA_ODB=$(PLACED) PSA_PERTURB=slvt openroad -no_init -no_splash -exit scripts/check_placed.tcl > build/flow/perturb_slvt.log
	! python3 scripts/check_slice_sites.py $(PLACED) --sites build/flow/floorplan/slice_sites.tsv --move 60 > build/flow/perturb_slices.log

# scan shift through every chain of the routed design, or of SCAN_NETLIST
SCAN_NETLIST ?= build/flow/results/asap7/painter_psa/base/6_final.odb

.PHONY: scan-shift scan-shift-bad
scan-shift:
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/scan_shift.py $(SCAN_NETLIST)

# The broken copy must fail on its chains (status 1), not on a setup error (status 2).
scan-shift-bad:
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/scan_shift.py $(SCAN_NETLIST) --break-link; test $$? -eq 1

ci: model-test mutants place early check-placed check-floorplan check-slices check-own
