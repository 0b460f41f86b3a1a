flow_default_goal := $(.DEFAULT_GOAL)
FLOW_OUT := build/flow
FLOW_OPENROAD = FLOW_DIR=$(FLOW_OUT) openroad -no_init -no_splash -threads 4 -exit
FLOW_SETUP := flow/setup.tcl
FLOW_CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))
FLOW_MODES := func shift capture mbist

# The platform sets DONT_USE_CELLS itself, so only the command line can add
# DFFHQx4, the flop that yosys prefers and that has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*
FLOW_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk 'DONT_USE_CELLS=$(FLOW_DONT_USE)'

.PHONY: flow-synth flow-floorplan flow-place flow-detail-place flow-check FORCE

flow-synth: $(FLOW_OUT)/1_synth.v
flow-floorplan: $(FLOW_OUT)/3_3_pdn.odb
flow-place: $(FLOW_OUT)/5_gpl.odb flow-check
flow-detail-place: $(FLOW_OUT)/6_report.done $(FLOW_OUT)/6_dpl.png

# content stamps
# A stage reruns only when the hash of its inputs changes. The stamp is
# rewritten only then, so make sees a new date on it exactly in that case.
# Each make names its own scratch copy, since targets that run side by side
# stamp the same stages.
define flow_hash
$(FLOW_OUT)/hash/$(1).sha: $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new.$$$$PPID
	@if cmp -s $$@.new.$$$$PPID $$@; then rm $$@.new.$$$$PPID; else mv $$@.new.$$$$PPID $$@; fi
endef

define flow_stage
$(call flow_hash,$(1),$(3) flow/$(2).tcl $(FLOW_SETUP))
$(FLOW_OUT)/$(1).odb: $(FLOW_OUT)/hash/$(1).sha
	@mkdir -p $(FLOW_OUT)/logs
	@echo "flow: $(1)"
	@$(FLOW_OPENROAD) flow/$(2).tcl > $(FLOW_OUT)/logs/$(1).log 2>&1 || (tail -20 $(FLOW_OUT)/logs/$(1).log; exit 1)
endef

# synthesis
$(eval $(call flow_hash,1_synth,$(sort $(wildcard rtl/*.sv)) flow/config.mk))
$(FLOW_OUT)/1_synth.v: $(FLOW_OUT)/hash/1_synth.sha
	@mkdir -p $(FLOW_OUT)/logs $(FLOW_OUT)/reports
	@echo "flow: 1_synth"
	@$(FLOW_ORFS) clean_synth > $(FLOW_OUT)/logs/1_synth.log 2>&1
	@$(FLOW_ORFS) synth >> $(FLOW_OUT)/logs/1_synth.log 2>&1 || (tail -20 $(FLOW_OUT)/logs/1_synth.log; exit 1)
	@cp $(FLOW_OUT)/orfs/results/asap7/gypsum_pnt/base/1_2_yosys.v $@
	@cp $(FLOW_OUT)/orfs/reports/asap7/gypsum_pnt/base/synth_stat.txt $(FLOW_OUT)/reports/1_synth_stat.txt

# floorplan to detailed placement
$(eval $(call flow_stage,2_floorplan,floorplan,$(FLOW_OUT)/1_synth.v))
$(eval $(call flow_stage,3_1_macros,macros,$(FLOW_OUT)/2_floorplan.odb))
$(eval $(call flow_stage,3_2_pins,pins,$(FLOW_OUT)/3_1_macros.odb))
$(eval $(call flow_stage,3_3_pdn,pdn,$(FLOW_OUT)/3_2_pins.odb))
$(eval $(call flow_stage,4_scan,scan_swap,$(FLOW_OUT)/3_3_pdn.odb))
$(eval $(call flow_stage,5_gpl,global_place,$(FLOW_OUT)/4_scan.odb $(FLOW_CONSTRAINTS)))
$(eval $(call flow_stage,6_dpl,detail_place,$(FLOW_OUT)/5_gpl.odb $(FLOW_CONSTRAINTS)))

# scan chains to routing
$(eval $(call flow_stage,7_scan,scan_stitch,$(FLOW_OUT)/6_dpl.odb))
$(eval $(call flow_stage,8_cts,clock_tree,$(FLOW_OUT)/7_scan.odb constraints/func.sdc constraints/gypsum_pnt.sdc))
$(eval $(call flow_stage,9_repair,post_cts,$(FLOW_OUT)/8_cts.odb $(FLOW_CONSTRAINTS)))
$(eval $(call flow_stage,9_test_hold,test_hold,$(FLOW_OUT)/9_repair.odb $(FLOW_CONSTRAINTS) flow/test_hold.sdc))
$(eval $(call flow_stage,10_grt,global_route,$(FLOW_OUT)/9_test_hold.odb $(FLOW_CONSTRAINTS)))
$(eval $(call flow_stage,11_drt,detail_route,$(FLOW_OUT)/10_grt.odb))
$(eval $(call flow_hash,final,$(FLOW_OUT)/11_drt.odb $(FLOW_CONSTRAINTS) flow/extract.tcl flow/test_vt.tcl flow/vt_hold.tcl flow/finish.tcl $(FLOW_SETUP)))
$(FLOW_OUT)/final.odb: $(FLOW_OUT)/hash/final.sha
	@mkdir -p $(FLOW_OUT)/logs
	@echo "flow: final"
	@$(FLOW_OPENROAD) flow/extract.tcl > $(FLOW_OUT)/logs/final_extract.log 2>&1 || (tail -20 $(FLOW_OUT)/logs/final_extract.log; exit 1)
	@$(FLOW_OPENROAD) flow/test_vt.tcl > $(FLOW_OUT)/logs/final_test_vt.log 2>&1 || (tail -20 $(FLOW_OUT)/logs/final_test_vt.log; exit 1)
	@$(FLOW_OPENROAD) flow/finish.tcl > $(FLOW_OUT)/logs/final.log 2>&1 || (tail -20 $(FLOW_OUT)/logs/final.log; exit 1)
$(FLOW_OUT)/7_scan.v $(FLOW_OUT)/scan_chains.txt: $(FLOW_OUT)/7_scan.odb
$(FLOW_OUT)/final.def $(FLOW_OUT)/final.v: $(FLOW_OUT)/final.odb

# layout
# The layer table's LEF paths count from the DEF's folder. The kit ships no
# layout for the fakeram macros, so they stay empty cells in the stream.
FLOW_PLATFORM = $(FLOW_HOME)/platforms/asap7
FLOW_LEFS = $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
    $(foreach flavor,L R SL,$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
    $(foreach name,fakeram_256x128 fakeram_256x64 fakeram7_64x256,$(FLOW_PLATFORM)/lef/$(name).lef)
FLOW_GDS = $(foreach flavor,L R SL,$(FLOW_PLATFORM)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)

$(FLOW_OUT)/final.gds: $(FLOW_OUT)/final.odb
	@echo "flow: gds"
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_PLATFORM)/KLayout/asap7.lyt \
	    --output $(FLOW_OUT)/klayout.lyt --lef-files $(FLOW_LEFS) --reference-dir $(FLOW_OUT) \
	    > $(FLOW_OUT)/logs/12_gds.log 2>&1
	@GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=gypsum_pnt -rd in_def=$(FLOW_OUT)/final.def \
	    -rd in_files="$(FLOW_GDS)" -rd seal_file="" -rd config_file="" -rd layer_map="" \
	    -rd out_file=$@ -rd tech_file=$(FLOW_OUT)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py \
	    >> $(FLOW_OUT)/logs/12_gds.log 2>&1 || (tail -20 $(FLOW_OUT)/logs/12_gds.log; exit 1)

# hand-off views
# One corner at a time, because with several corners loaded the fast model
# takes the slow corner's clock-to-output. Each model is characterized in a
# session of its own on the SPEF that its corner's first session wrote. The
# mode constraints read the SS parasitics, so they come after the corners.
VIEW_CORNERS := SS TT FF
$(eval $(call flow_hash,13_views,$(FLOW_OUT)/final.odb $(FLOW_OUT)/final.gds flow/views.tcl flow/timing_model.tcl \
    $(FLOW_SETUP) $(FLOW_CONSTRAINTS)))
$(FLOW_OUT)/views/views.done: $(FLOW_OUT)/hash/13_views.sha
	@mkdir -p $(FLOW_OUT)/logs
	@rm -rf $(FLOW_OUT)/views
	@for corner in $(VIEW_CORNERS); do \
	    echo "flow: views $$corner"; \
	    VIEW_CORNER=$$corner $(FLOW_OPENROAD) flow/views.tcl > $(FLOW_OUT)/logs/13_views_$$corner.log 2>&1 \
	        || { tail -20 $(FLOW_OUT)/logs/13_views_$$corner.log; exit 1; }; \
	    VIEW_CORNER=$$corner VIEW_MODEL=1 $(FLOW_OPENROAD) flow/views.tcl > $(FLOW_OUT)/logs/13_views_$${corner}_model.log 2>&1 \
	        || { tail -20 $(FLOW_OUT)/logs/13_views_$${corner}_model.log; exit 1; }; \
	done
	@for mode in $(FLOW_MODES); do \
	    echo "flow: views $$mode"; \
	    VIEW_MODE=$$mode $(FLOW_OPENROAD) flow/views.tcl > $(FLOW_OUT)/logs/13_views_$$mode.log 2>&1 \
	        || { tail -20 $(FLOW_OUT)/logs/13_views_$$mode.log; exit 1; }; \
	done
	@touch $@

.PHONY: flow-route flow-final views
views: $(FLOW_OUT)/views/views.done
flow-route: $(FLOW_OUT)/11_drt.odb
flow-final: $(FLOW_OUT)/final.gds $(FLOW_OUT)/final.png

# timing of every mode
$(eval $(call flow_hash,6_report,$(FLOW_OUT)/6_dpl.odb flow/report.tcl $(FLOW_SETUP) $(FLOW_CONSTRAINTS)))
$(FLOW_OUT)/6_report.done: $(FLOW_OUT)/hash/6_report.sha
	@for mode in $(FLOW_MODES); do \
	    echo "flow: report $$mode"; \
	    REPORT_MODE=$$mode $(FLOW_OPENROAD) flow/report.tcl > $(FLOW_OUT)/logs/6_report_$$mode.log 2>&1 \
	        || { tail -20 $(FLOW_OUT)/logs/6_report_$$mode.log; exit 1; }; \
	done
	@touch $@

# layout pictures
# Cells are coloured by unit from their names in the database, so the unit
# table is printed with each picture to show what fell into "other".
define flow_image
$(call flow_hash,$(1)_image,$(FLOW_OUT)/$(1).odb flow/layout_units.py flow/layout_image.py)
$(FLOW_OUT)/$(1).png: $(FLOW_OUT)/hash/$(1)_image.sha
	@mkdir -p $(FLOW_OUT)/logs
	@echo "flow: picture $(1)"
	@openroad -python -no_init -no_splash -exit flow/layout_units.py $(FLOW_OUT)/$(1).odb $(FLOW_OUT)/$(1)_cells.txt \
	    > $(FLOW_OUT)/logs/$(1)_image.log 2>&1 || (tail -20 $(FLOW_OUT)/logs/$(1)_image.log; exit 1)
	@sed -n '/^unit /,/^unnamed /p' $(FLOW_OUT)/logs/$(1)_image.log
	@klayout -b -r flow/layout_image.py -rd table=$(FLOW_OUT)/$(1)_cells.txt -rd png_file=$$@ -rd width=1200 \
	    >> $(FLOW_OUT)/logs/$(1)_image.log 2>&1 || (tail -20 $(FLOW_OUT)/logs/$(1)_image.log; exit 1)
endef
$(eval $(call flow_image,6_dpl))
$(eval $(call flow_image,final))

# clock tree picture, drawn on demand
# The table of tree cells is printed with it, since the picture shows
# neither the leaf delay chains nor the registers.
$(eval $(call flow_hash,8_cts_tree,$(FLOW_OUT)/8_cts.odb flow/clock_tree_image.py flow/clock_tree_draw.py))
$(FLOW_OUT)/8_cts_tree.png: $(FLOW_OUT)/hash/8_cts_tree.sha
	@mkdir -p $(FLOW_OUT)/logs
	@echo "flow: picture 8_cts_tree"
	@openroad -python -no_init -no_splash -exit flow/clock_tree_image.py $(FLOW_OUT)/8_cts.odb $(FLOW_OUT)/8_cts_tree.txt \
	    > $(FLOW_OUT)/logs/8_cts_tree.log 2>&1 || (tail -20 $(FLOW_OUT)/logs/8_cts_tree.log; exit 1)
	@sed -n '/^clock tree of /,/^clock sinks /p' $(FLOW_OUT)/logs/8_cts_tree.log
	@klayout -b -r flow/clock_tree_draw.py -rd table=$(FLOW_OUT)/8_cts_tree.txt -rd png_file=$@ -rd width=1200 \
	    >> $(FLOW_OUT)/logs/8_cts_tree.log 2>&1 || (tail -20 $(FLOW_OUT)/logs/8_cts_tree.log; exit 1)

# floorplan and scan targets on the placed database
FLOW_CHECKED ?= $(FLOW_OUT)/5_gpl.odb
flow-check: $(FLOW_CHECKED)
	openroad -python -no_splash -exit scripts/check_floorplan.py $(FLOW_CHECKED)

# keep the including makefile's own default goal
.DEFAULT_GOAL := $(flow_default_goal)
