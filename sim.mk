SIGNOFF_CONFIG ?= signoff/csid.toml

.PHONY: cases model-test unit bench mutants coverage xcheck ci

cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) model/test_model.py

unit:
	$(MAKE) -C tests/unit all

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage

xcheck:
	scripts/xcheck.sh build/xcheck

model-check:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/gen_cases.py --check

ci: model-check unit xcheck
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants
	$(MAKE) place
	$(MAKE) early
	$(MAKE) check-floorplan
