SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/gypsum_pnt.toml

.PHONY: test model-test vectors vectors-check bench fourstate early clean

include flow/flow.mk

# the checks that CI runs on every landing
test:
	@scripts/run_checks.sh model-test vectors-check bench fourstate flow-place early

model-test:
	$(PYTHON) model/test_model.py

vectors:
	$(PYTHON) model/gen_vectors.py

# the committed vectors must be what the generator writes
vectors-check:
	rm -rf build/vectors && mkdir -p build/vectors
	$(PYTHON) model/gen_vectors.py --out build/vectors
	diff -r tests/cases build/vectors

# bench, coverage and mutants on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/function

fourstate:
	scripts/fourstate.sh

early: $(FLOW_OUT)/5_gpl.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_OUT)/5_gpl.odb --out build/signoff/early

clean:
	rm -rf build/*
