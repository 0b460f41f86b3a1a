# functional ECO 2 on release 1.2's routed database
# Release 1.2's sources are release 1.1's with ECO 1's patches, so ECO 2's
# patches in eco/eco2/ go on top of those, and its stages take ECO 1's
# routed database as their start.
ECO2_OUT := build/eco2
ECO2_SRC := $(ECO2_OUT)/src
ECO2_FLOW := $(ECO2_OUT)/flow
ECO2_PATCHES := $(ECO_PATCHES) $(sort $(wildcard eco/eco2/*.patch))
ECO2_COPIED := $(ECO_COPIED) formal

ifndef ECO_INNER

eco2_hash = $(call eco_hash_in,$(1),$(2),$(ECO2_OUT))

# patched copy of the sources
$(eval $(call eco2_hash,source,$(sort $(shell find $(filter-out design.json,$(ECO2_COPIED)) -type f)) design.json \
    $(ECO2_PATCHES) scripts/eco_source.py))
$(ECO2_SRC)/design.json: $(ECO2_OUT)/hash/source.sha
	@echo "eco2: source"
	@rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)
	@cp -r $(ECO2_COPIED) $(ECO2_SRC)/
	@for patch in $(ECO2_PATCHES); do patch -d $(ECO2_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	@python3 scripts/eco_source.py $(ECO2_SRC)

# model tests, four-state simulation and bench on the patched copy
.PHONY: eco2-model-test eco2-fourstate eco2-bench eco2-bench-before eco2-function
eco2-model-test: $(ECO2_SRC)/design.json
	cd $(ECO2_SRC) && $(PYTHON) model/test_model.py

eco2-fourstate: $(ECO2_SRC)/design.json
	scripts/fourstate.sh $(ECO2_SRC)/rtl $(ECO2_OUT)/fourstate

eco2-bench: $(ECO2_SRC)/design.json
	signoff run signoff/gypsum_pnt_eco2.toml --only lock,design,bench -j 4 --out build/signoff/eco2_bench

# the new reset run must fail on release 1.2's RTL with ECO 2's bench
eco2-bench-before:
	scripts/eco2_bench_before.sh $(ECO2_OUT)/before

eco2-function: $(ECO2_SRC)/design.json
	signoff run signoff/gypsum_pnt_eco2.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/eco2_function

# The crossing proof must pass on the mended TAP and fail on release 1.2's,
# and release 1.2's capture proof must pass on the patched copy, whose
# harness is armed by the held done.
.PHONY: eco2-proofs eco2-capture-proof
eco2-proofs: $(ECO2_SRC)/design.json $(ECO_SRC)/design.json
	scripts/eco2_proofs.sh $(ECO2_OUT)/formal

eco2-capture-proof: $(ECO2_SRC)/design.json
	@mkdir -p $(ECO2_OUT)/formal
	@rm -rf $(ECO2_OUT)/formal/mbist_result_capture
	cd $(ECO2_SRC)/formal && timeout 3600 sby -f --prefix $(abspath $(ECO2_OUT))/formal/mbist_result_capture \
	    mbist_result_capture.sby > $(abspath $(ECO2_OUT))/formal/mbist_result_capture.log 2>&1 || true
	@cat $(ECO2_OUT)/formal/mbist_result_capture/status
	@grep -q '^PASS' $(ECO2_OUT)/formal/mbist_result_capture/status

# synthesis of the patched copy, with the flow's own settings
$(eval $(call eco2_hash,1_synth,$(sort $(wildcard rtl/*.sv)) eco/eco1/rtl.patch eco/eco2/rtl.patch flow/config.mk))
$(ECO2_FLOW)/1_synth_yosys.v: $(ECO2_OUT)/hash/1_synth.sha | $(ECO2_SRC)/design.json
	@mkdir -p $(ECO2_FLOW)/logs $(ECO2_FLOW)/reports
	@echo "eco2: 1_synth"
	@$(FLOW_ORFS) WORK_HOME=$(ECO2_FLOW)/orfs clean_synth > $(ECO2_FLOW)/logs/1_synth.log 2>&1
	@$(FLOW_ORFS) WORK_HOME=$(ECO2_FLOW)/orfs "VERILOG_FILES=$$(ls $(ECO2_SRC)/rtl/*.sv | sort | tr '\n' ' ')" synth \
	    >> $(ECO2_FLOW)/logs/1_synth.log 2>&1 || (tail -20 $(ECO2_FLOW)/logs/1_synth.log; exit 1)
	@cp $(ECO2_FLOW)/orfs/results/asap7/gypsum_pnt/base/1_2_yosys.v $@
	@cp $(ECO2_FLOW)/orfs/reports/asap7/gypsum_pnt/base/synth_stat.txt $(ECO2_FLOW)/reports/1_synth_stat.txt

# changed logic against release 1.2's netlist, as for ECO 1
ECO2_UNITS := tap core_reset axil_reset
$(eval $(call eco2_hash,edits,$(ECO2_FLOW)/1_synth_yosys.v $(ECO_FLOW)/1_synth.v scripts/eco_cones.py))
$(ECO2_FLOW)/1_synth.v $(ECO2_FLOW)/eco_edits.tcl: $(ECO2_OUT)/hash/edits.sha
	@echo "eco2: edits"
	@mkdir -p $(ECO2_FLOW)/compare
	@$(call ECO_FLATTEN,$(ECO_FLOW)/1_synth.v,$(ECO2_FLOW)/compare/start.json)
	@$(call ECO_FLATTEN,$(ECO2_FLOW)/1_synth_yosys.v,$(ECO2_FLOW)/compare/patched.json)
	@python3 scripts/eco_cones.py $(ECO2_FLOW)/compare/start.json $(ECO2_FLOW)/compare/patched.json \
	    --liberty $(ECO_LIBERTY) $(foreach unit,$(ECO2_UNITS),--scope $(unit)) --work $(ECO2_FLOW)/compare \
	    --align $(ECO2_FLOW)/1_synth_yosys.v $(ECO2_FLOW)/1_synth.v --edits $(ECO2_FLOW)/eco_edits.tcl \
	    --prefix eco2_ --report $(ECO2_FLOW)/reports/eco_cones.txt
	@grep -v '^  ' $(ECO2_FLOW)/reports/eco_cones.txt

# edits, placement, repair and global route on release 1.2's database
# The stage's repair of touched paths times the clk and clk_axil crossings
# with the constraints' hold uncertainty (38 and 43 ps) plus 25 ps.
ECO2_START := $(ECO_FLOW)/final.odb $(ECO_FLOW)/final_vt.spef $(ECO_FLOW)/10_grt.guide $(ECO_FLOW)/scan_chains.txt
$(ECO2_START): eco1-flow ;
$(eval $(call eco2_hash,10_grt,$(ECO2_FLOW)/eco_edits.tcl $(ECO2_START) flow/eco_patch.tcl flow/vt_hold.tcl \
    $(FLOW_SETUP) $(FLOW_CONSTRAINTS)))
$(ECO2_FLOW)/10_grt.odb: $(ECO2_OUT)/hash/10_grt.sha
	@echo "eco2: 10_grt"
	@ECO_BASE=$(ECO_FLOW) FLOW_DIR=$(ECO2_FLOW) ECO_NAME=eco2 ECO_CROSSING_HOLD="63 68" \
	    openroad -no_init -no_splash -threads 4 -exit flow/eco_patch.tcl \
	    > $(ECO2_FLOW)/logs/10_grt.log 2>&1 || (tail -20 $(ECO2_FLOW)/logs/10_grt.log; exit 1)
	@cat $(ECO2_FLOW)/reports/eco_patch.txt

# detailed route of the touched nets
$(eval $(call eco2_hash,11_drt,$(ECO2_FLOW)/10_grt.odb flow/detail_route.tcl $(FLOW_SETUP)))
$(ECO2_FLOW)/11_drt.odb: $(ECO2_OUT)/hash/11_drt.sha
	@echo "eco2: 11_drt"
	@FLOW_DIR=$(ECO2_FLOW) openroad -no_init -no_splash -threads 4 -exit flow/detail_route.tcl \
	    > $(ECO2_FLOW)/logs/11_drt.log 2>&1 || (tail -20 $(ECO2_FLOW)/logs/11_drt.log; exit 1)

# release 1.1's later stages and sign-off targets on the ECO's folder
ECO2_MAKE = $(MAKE) --no-print-directory -o $(ECO2_FLOW)/11_drt.odb ECO_INNER=1 FLOW_OUT=$(ECO2_FLOW) \
    SIGNOFF_CONFIG=signoff/gypsum_pnt_eco2.toml HANDOFF=handoff MBIST_REVISION=2 \
    MBIST_SEQUENCE=handoff/mbist_tap_sequence.txt CHECK_OUT=$(ECO2_OUT)
.PHONY: eco2-synth eco2-flow eco2-frozen eco2-signoff
eco2-synth: $(ECO2_FLOW)/1_synth_yosys.v
eco2-flow: $(ECO2_FLOW)/11_drt.odb
	@$(ECO2_MAKE) $(ECO2_FLOW)/final.gds $(ECO2_FLOW)/final.png

eco2-frozen: $(ECO2_FLOW)/10_grt.odb
	diff signoff/gypsum_pnt_eco2.frozen.toml $(ECO2_FLOW)/frozen.toml

.PHONY: $(addprefix eco2-,$(ECO_TARGETS))
$(addprefix eco2-,$(ECO_TARGETS)): eco2-%: eco2-flow
	@$(ECO2_MAKE) $*

eco2-signoff:
	@scripts/run_checks.sh eco2-flow \
	    eco2-signoff-run,eco2-power-corners+eco2-views,eco2-signoff-scan,eco2-signoff-mbist,eco2-frozen,eco2-views-check,eco2-clock-slew,eco2-integration-figures,eco2-signoff-bumps+eco2-capture-proof \
	    eco2-signoff-targets

endif
