PYTHON ?= python3
CONFIG := signoff/painter_psa.toml
SIGNOFF_CORES ?= 8

-include flow/flow.mk

.PHONY: ci model-test cases bench mutants coverage early check-placed check-own signoff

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

ci: model-test mutants place early check-placed check-floorplan check-slices check-own
