PYTHON ?= python3
CONFIG := signoff/painter_psa.toml
SIGNOFF_CORES ?= 8

-include flow/flow.mk

.PHONY: ci model-test cases bench mutants coverage early signoff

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

ci: model-test mutants
