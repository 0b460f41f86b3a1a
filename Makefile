SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CONFIG ?= signoff/gypsum_pnt.toml
SIGNOFF_NAME = $(basename $(notdir $(SIGNOFF_CONFIG)))

# Release 1.3's ECO is the hand-off, so release 1.1's own netlist
# simulations and checks write under build/ unless an ECO's make names the
# hand-off folder and its revision.
HANDOFF ?= build/handoff
MBIST_REVISION ?= 1
MBIST_SEQUENCE ?= generated
CHECK_OUT ?= build

.PHONY: test model-test vectors vectors-check bench fourstate early clean signoff eco1-signoff signoff-bumps signoff-run \
    signoff-scan signoff-mbist signoff-targets views-check clock-slew power-corners integration-figures

include flow/flow.mk
include eco/eco.mk
include eco/eco2.mk

# the checks that CI runs on every landing
test:
	@scripts/run_checks.sh model-test eco2-model-test vectors-check fourstate eco2-fourstate eco2-proofs bench+eco2-bench+eco2-bench-before+flow-place early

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

# Full sign-off from a clean checkout: release 1.1's layout beside the
# ECOs' synthesis, then ECO 1's layout, which is ECO 2's start, then release
# 1.1's sign-off run beside ECO 2's lane, which routes ECO 2 and runs the
# command on it beside its views, netlist simulations and the project's own
# checks, since ECO 2 is the hand-off. ECO 1's own sign-off lane runs at the
# commit that the README names.
signoff:
	@scripts/run_checks.sh flow-final+eco1-synth+eco2-synth eco1-flow signoff-run+eco2-signoff

eco1-signoff:
	@scripts/run_checks.sh eco1-flow \
	    eco1-signoff-run,eco1-power-corners+eco1-views,eco1-signoff-scan,eco1-signoff-mbist,eco1-frozen,eco1-views-check,eco1-clock-slew,eco1-integration-figures,eco1-signoff-bumps \
	    eco1-signoff-targets

# the committed feed points must match the grid that was built
signoff-bumps: $(FLOW_OUT)/final.odb
	openroad -python -no_splash -exit scripts/bump_sources.py $(FLOW_OUT)/final.odb $(FLOW_OUT)/bumps.toml
	diff signoff/bumps.toml $(FLOW_OUT)/bumps.toml

# A development run writes its figures to runs/signoff.csv. RELEASE=1 holds
# the run to the release bars instead, under which nothing may be open and
# the figures must match that record, so it follows a committed record.
signoff-run: $(FLOW_OUT)/final.gds
	signoff run $(SIGNOFF_CONFIG) -j 8 $(if $(RELEASE),--release,--record) --out build/signoff/$(SIGNOFF_NAME)

# workload power at every corner from the sign-off run's activity and
# macro models, and its static drop at 1.25 times
POWER_SIGNOFF ?= build/signoff/$(SIGNOFF_NAME)
power-corners:
	POWER_SIGNOFF=$(POWER_SIGNOFF) POWER_LIMITS=signoff/gypsum_pnt.limits.toml POWER_OUT=$(CHECK_OUT)/power \
	    openroad -no_init -no_splash -exit scripts/power_corners.tcl

# the pins, clock crossings, resets and port budget references of the
# integration notes, from one routed flow folder
INTEGRATION_FLOW ?= $(FLOW_OUT)
integration-figures: $(INTEGRATION_FLOW)/views/views.done
	INTEGRATION_FLOW=$(INTEGRATION_FLOW) INTEGRATION_OUT=$(CHECK_OUT)/integration \
	    openroad -no_init -no_splash -threads 1 -exit scripts/integration_figures.tcl

# the chain definition and its shift result are hand-off files
signoff-scan: $(FLOW_OUT)/final.odb
	mkdir -p $(HANDOFF)
	scripts/scan_shift_sim.sh $(FLOW_OUT)/final.v $(FLOW_OUT)/scan_chains.txt $(HANDOFF)/scan_shift_results.txt
	python3 scripts/scan_definition.py $(FLOW_OUT)/scan_chains.txt $(HANDOFF)/scan_shift_results.txt $(HANDOFF)/scan_chains.txt

signoff-mbist: $(FLOW_OUT)/final.odb
	mkdir -p $(HANDOFF)
	MBIST_REVISION=$(MBIST_REVISION) MBIST_SEQUENCE=$(MBIST_SEQUENCE) \
	    scripts/mbist_netlist_sim.sh $(FLOW_OUT)/final.v $(HANDOFF)/mbist_results.txt

signoff-targets: $(FLOW_OUT)/final.odb
	python3 scripts/check_targets.py --odb $(FLOW_OUT)/final.odb --chains $(FLOW_OUT)/scan_chains.txt \
	    --mbist-log $(HANDOFF)/mbist_results.txt --spef '$(FLOW_OUT)/views/gypsum_pnt_{corner}.spef' \
	    --json $(FLOW_OUT)/reports/targets.json

# hand-off views read back as a parent reads them
views-check: views
	$(PYTHON) scripts/check_views.py --views $(FLOW_OUT)/views --def $(FLOW_OUT)/final.def --out $(CHECK_OUT)/views_check

# clock tree slew at every corner and mode, on each corner's parasitics
clock-slew: views
	$(PYTHON) scripts/check_clock_slew.py --flow $(FLOW_OUT) --spef '$(FLOW_OUT)/views/gypsum_pnt_{corner}.spef' \
	    --out $(CHECK_OUT)/clock_slew

clean:
	rm -rf build/*
