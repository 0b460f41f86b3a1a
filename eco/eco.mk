# functional ECO 1 on release 1.1's routed database
# The frozen sources stay as they are. Each change is a patch in eco/eco1/,
# applied to a copy under build/, and the ECO's stages take release 1.1's
# routed database as their start.
ECO_OUT := build/eco1
ECO_SRC := $(ECO_OUT)/src
ECO_FLOW := $(ECO_OUT)/flow
ECO_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO_COPIED := rtl tb model sim tests design.json

ifndef ECO_INNER

# a stage's hash file in the folder given, rewritten only when the content
# of its inputs changes
define eco_hash_in
$(3)/hash/$(1).sha: $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new.$$$$PPID
	@if cmp -s $$@.new.$$$$PPID $$@; then rm $$@.new.$$$$PPID; else mv $$@.new.$$$$PPID $$@; fi
endef
eco_hash = $(call eco_hash_in,$(1),$(2),$(ECO_OUT))

# patched copy of the sources
$(eval $(call eco_hash,source,$(sort $(shell find $(filter-out design.json,$(ECO_COPIED)) -type f)) design.json \
    $(ECO_PATCHES) scripts/eco_source.py))
$(ECO_SRC)/design.json: $(ECO_OUT)/hash/source.sha
	@echo "eco1: source"
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r $(ECO_COPIED) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	@python3 scripts/eco_source.py $(ECO_SRC)

# model tests and bench on the patched copy, beside release 1.1's in CI,
# and the bench's coverage and mutants outside it
.PHONY: eco1-model-test eco1-fourstate eco1-bench eco1-function
eco1-model-test: $(ECO_SRC)/design.json
	cd $(ECO_SRC) && $(PYTHON) model/test_model.py

eco1-fourstate: $(ECO_SRC)/design.json
	scripts/fourstate.sh $(ECO_SRC)/rtl $(ECO_OUT)/fourstate

eco1-bench: $(ECO_SRC)/design.json
	signoff run signoff/gypsum_pnt_eco1.toml --only lock,design,bench -j 4 --out build/signoff/eco1_bench

eco1-function: $(ECO_SRC)/design.json
	signoff run signoff/gypsum_pnt_eco1.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/eco1_function

# synthesis of the patched copy, with the flow's own settings
$(eval $(call eco_hash,1_synth,$(sort $(wildcard rtl/*.sv)) eco/eco1/rtl.patch flow/config.mk))
$(ECO_FLOW)/1_synth_yosys.v: $(ECO_OUT)/hash/1_synth.sha | $(ECO_SRC)/design.json
	@mkdir -p $(ECO_FLOW)/logs $(ECO_FLOW)/reports
	@echo "eco1: 1_synth"
	@$(FLOW_ORFS) WORK_HOME=$(ECO_FLOW)/orfs clean_synth > $(ECO_FLOW)/logs/1_synth.log 2>&1
	@$(FLOW_ORFS) WORK_HOME=$(ECO_FLOW)/orfs "VERILOG_FILES=$$(ls $(ECO_SRC)/rtl/*.sv | sort | tr '\n' ' ')" synth \
	    >> $(ECO_FLOW)/logs/1_synth.log 2>&1 || (tail -20 $(ECO_FLOW)/logs/1_synth.log; exit 1)
	@cp $(ECO_FLOW)/orfs/results/asap7/gypsum_pnt/base/1_2_yosys.v $@
	@cp $(ECO_FLOW)/orfs/reports/asap7/gypsum_pnt/base/synth_stat.txt $(ECO_FLOW)/reports/1_synth_stat.txt

# changed logic
# Both netlists are flattened with the kit's cells as black boxes. The
# comparison aligns the names of renamed register arrays with the start,
# which gives the netlist that sign-off proves the layout against, and
# writes the edits: the new registers and the input cones of the changed
# ones. The registers of the units that the RTL patch edits are compared by
# proof, the others by simulation.
ECO_UNITS := axil_regs tracker_seq tap
ECO_LIBERTY := $(FLOW_PLATFORM)/lib/NLDM
ECO_BLACKBOXES := $(foreach group,AO INVBUF OA SIMPLE,$(foreach vt,LVT RVT SLVT,$(wildcard $(ECO_LIBERTY)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz))) \
    $(foreach vt,LVT RVT SLVT,$(ECO_LIBERTY)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
    $(foreach name,fakeram_256x128 fakeram_256x64 fakeram7_64x256,$(ECO_LIBERTY)/$(name).lib)
ECO_FLATTEN = yosys -q -p "$(foreach lib,$(ECO_BLACKBOXES),read_liberty -lib $(lib);) read_verilog $(1); \
    hierarchy -top gypsum_pnt; flatten; write_json $(2)"

$(eval $(call eco_hash,edits,$(ECO_FLOW)/1_synth_yosys.v $(FLOW_OUT)/1_synth.v scripts/eco_cones.py))
$(ECO_FLOW)/1_synth.v $(ECO_FLOW)/eco_edits.tcl: $(ECO_OUT)/hash/edits.sha
	@echo "eco1: edits"
	@mkdir -p $(ECO_FLOW)/compare
	@$(call ECO_FLATTEN,$(FLOW_OUT)/1_synth.v,$(ECO_FLOW)/compare/start.json)
	@$(call ECO_FLATTEN,$(ECO_FLOW)/1_synth_yosys.v,$(ECO_FLOW)/compare/patched.json)
	@python3 scripts/eco_cones.py $(ECO_FLOW)/compare/start.json $(ECO_FLOW)/compare/patched.json \
	    --liberty $(ECO_LIBERTY) $(foreach unit,$(ECO_UNITS),--scope $(unit)) --work $(ECO_FLOW)/compare \
	    --align $(ECO_FLOW)/1_synth_yosys.v $(ECO_FLOW)/1_synth.v --edits $(ECO_FLOW)/eco_edits.tcl \
	    --report $(ECO_FLOW)/reports/eco_cones.txt
	@grep -v '^  ' $(ECO_FLOW)/reports/eco_cones.txt

# edits, placement, repair and global route on release 1.1's database
ECO_START := $(FLOW_OUT)/final.odb $(FLOW_OUT)/final_vt.spef $(FLOW_OUT)/10_grt.guide $(FLOW_OUT)/scan_chains.txt
$(eval $(call eco_hash,10_grt,$(ECO_FLOW)/eco_edits.tcl $(ECO_START) flow/eco_patch.tcl flow/vt_hold.tcl \
    $(FLOW_SETUP) $(FLOW_CONSTRAINTS)))
$(ECO_FLOW)/10_grt.odb: $(ECO_OUT)/hash/10_grt.sha
	@echo "eco1: 10_grt"
	@ECO_BASE=$(FLOW_OUT) FLOW_DIR=$(ECO_FLOW) openroad -no_init -no_splash -threads 4 -exit flow/eco_patch.tcl \
	    > $(ECO_FLOW)/logs/10_grt.log 2>&1 || (tail -20 $(ECO_FLOW)/logs/10_grt.log; exit 1)
	@cat $(ECO_FLOW)/reports/eco_patch.txt

# detailed route of the touched nets, with the flow's own router settings
$(eval $(call eco_hash,11_drt,$(ECO_FLOW)/10_grt.odb flow/detail_route.tcl $(FLOW_SETUP)))
$(ECO_FLOW)/11_drt.odb: $(ECO_OUT)/hash/11_drt.sha
	@echo "eco1: 11_drt"
	@FLOW_DIR=$(ECO_FLOW) openroad -no_init -no_splash -threads 4 -exit flow/detail_route.tcl \
	    > $(ECO_FLOW)/logs/11_drt.log 2>&1 || (tail -20 $(ECO_FLOW)/logs/11_drt.log; exit 1)

# Extraction, the threshold-voltage repair, fill, the stream, the views and
# the pictures are release 1.1's own stages, run on the ECO's folder. Its
# routed database stands in for the start of those stages, so make is told
# not to look behind it.
ECO_MAKE = $(MAKE) --no-print-directory -o $(ECO_FLOW)/11_drt.odb ECO_INNER=1 FLOW_OUT=$(ECO_FLOW) \
    SIGNOFF_CONFIG=signoff/gypsum_pnt_eco1.toml HANDOFF=$(ECO_OUT)/handoff MBIST_REVISION=2 \
    MBIST_SEQUENCE=handoff/mbist_tap_sequence.txt CHECK_OUT=$(ECO_OUT)
.PHONY: eco1-synth eco1-flow eco1-frozen
eco1-synth: $(ECO_FLOW)/1_synth_yosys.v
eco1-flow: $(ECO_FLOW)/11_drt.odb
	@$(ECO_MAKE) $(ECO_FLOW)/final.gds $(ECO_FLOW)/final.png

# the committed list of the cells that [frozen] excepts must be the ECO's own
eco1-frozen: $(ECO_FLOW)/10_grt.odb
	diff signoff/gypsum_pnt_eco1.frozen.toml $(ECO_FLOW)/frozen.toml

# release 1.1's sign-off targets on the ECO's folder, with the hand-off
ECO_TARGETS := signoff-run views signoff-scan signoff-mbist views-check clock-slew integration-figures \
    signoff-bumps power-corners signoff-targets
.PHONY: $(addprefix eco1-,$(ECO_TARGETS))
$(addprefix eco1-,$(ECO_TARGETS)): eco1-%: eco1-flow
	@$(ECO_MAKE) $*

endif
