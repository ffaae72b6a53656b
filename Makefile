SHELL := /bin/bash
.DEFAULT_GOAL := place-top

FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export THREADS ?= 6
# The partition's global route comes out different in bytes at another thread count, so its stages
# always run on LINK_THREADS, whatever the top takes.
LINK_THREADS := 6
level_threads = $(if $(filter $(LINK) $(LINK)/%,$(1)),$(LINK_THREADS),$(THREADS))

YOSYS := yosys
OPENROAD := openroad -no_init -no_splash -exit
SIGNOFF := signoff

LINK := build/xch_link
TOP := build/abaya_xch
LINK_VIEWS := $(LINK)/views

include flow/config_link.mk
include flow/config_top.mk
include flow/scan_shift.mk
include flow/coverage.mk

design_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))')
LINK_RTL := $(call design_files,designs/xch_link.json)
TOP_RTL := $(call design_files,designs/abaya_xch.json)

# STAGE INPUTS
# A stage runs again when the sums of its inputs change, not their dates, so a fresh checkout
# rebuilds nothing that its build folder already holds. The settings given count as an input.
define sums
	@mkdir -p $(dir $@)
	@{ md5sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; fi
endef

# openroad_stage LEVEL_DIR, OUTPUT, SCRIPT, INPUTS, ENVIRONMENT
# An ECO whose route is to be resumed leaves STAGE.resume.odb and no output (flow/eco_route.tcl): the
# route then runs again in a fresh session, up to attempt 4.
define openroad_stage
$(1)/stamps/$(2).md5: $(4) flow/$(3).tcl flow/platform.tcl FORCE
	$$(call sums,$(5))

$(1)/$(2): $(1)/stamps/$(2).md5
	@mkdir -p $(1)/logs
	@echo "$(3) -> $(1)/$(2)"
	@$(5) THREADS=$(call level_threads,$(1)) $(OPENROAD) -threads $(call level_threads,$(1)) flow/$(3).tcl \
	  > $(1)/logs/$(notdir $(2)).log 2>&1 \
	  || { tail -n 30 $(1)/logs/$(notdir $(2)).log; exit 1; }
	@$(if $(filter eco,$(3)),,true || ){ attempt=2; while [ -f $(1)/$(basename $(2)).resume.odb ]; do \
	  [ $$$$attempt -le 4 ] || { echo "$(1)/$(2): not routed after 4 attempts"; exit 1; }; \
	  echo "eco_route -> $(1)/$(2), attempt $$$$attempt in a fresh session"; \
	  log=$(1)/logs/$(basename $(notdir $(2))).route$$$$attempt.log; \
	  $(5) ECO_RESUME=$(1)/$(basename $(2)).resume.odb ECO_ATTEMPT=$$$$attempt ECO_LOG=$$$$log \
	    THREADS=$(call level_threads,$(1)) $(OPENROAD) -threads $(call level_threads,$(1)) flow/eco_route.tcl \
	    > $$$$log 2>&1 || { tail -n 30 $$$$log; exit 1; }; \
	  attempt=$$$$((attempt + 1)); \
	done; }
	@test -f $(1)/$(2) || { echo "$(1)/$(2) was not written, see $(1)/logs/$(notdir $(2)).log"; exit 1; }
endef

.PHONY: FORCE
FORCE:

# ECO
# The functional ECO lists the nets of paths with less setup slack than this (ps), and the shift
# ECO puts no hold buffer on them.
ECO_GUARD_SLACK := 120

# GDS
# KLayout's technology file finds the LEFs from the DEF's folder, so each level writes its own. The
# SRAM models have no layout, so their cells may stay empty.
KIT_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# stream LEVEL_DIR, DESIGN, MACRO_LEFS, MACRO_GDS
define stream
	@echo "stream -> $@"
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(1)/klayout.lyt --lef-files $(KIT_LEFS) $(3) --reference-dir $(1)
	@cd $(1) && GDS_ALLOW_EMPTY='fake.*' QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=$(2) \
	  -rd in_def=6_final.def -rd in_files="$(KIT_GDS) $(4)" -rd seal_file="" \
	  -rd out_file=6_final.tmp.gds -rd tech_file=klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > logs/6_stream.log 2>&1 || { tail -n 30 logs/6_stream.log; exit 1; }
	@mv $(1)/6_final.tmp.gds $(1)/6_final.gds
endef

# LINK PARTITION
LINK_ENV := DESIGN=xch_link LEVEL_DIR=$(LINK) MACRO_LEFS= MACRO_LIBS= SDC_FILE=$(LINK_SDC) FLOW_MODE=r1

$(LINK)/stamps/1_synth.v.md5: $(LINK_RTL) designs/xch_link.json flow/synth.tcl FORCE
	$(call sums,$(LINK_CELL_ESTIMATE) $(LINK_PERIOD_PS))

$(LINK)/1_synth.v: $(LINK)/stamps/1_synth.v.md5
	@mkdir -p $(LINK)/logs
	@echo "synth -> $@"
	@DESIGN=xch_link LEVEL_DIR=$(LINK) RTL_FILES="$(LINK_RTL)" BLACKBOXES= MACRO_LIBS= \
	  CELL_ESTIMATE=$(LINK_CELL_ESTIMATE) CLOCK_PERIOD_PS=$(LINK_PERIOD_PS) \
	  $(YOSYS) -c flow/synth.tcl > $(LINK)/logs/synth.log 2>&1 \
	  || { tail -n 30 $(LINK)/logs/synth.log; exit 1; }

$(eval $(call openroad_stage,$(LINK),2_1_floorplan.odb,floorplan_link,$(LINK)/1_synth.v,$(LINK_ENV) LINK_OUTLINE="$(LINK_OUTLINE)"))
$(eval $(call openroad_stage,$(LINK),2_2_scan.odb,scan_swap,$(LINK)/2_1_floorplan.odb,$(LINK_ENV)))
$(eval $(call openroad_stage,$(LINK),2_floorplan.odb,pdn_link,$(LINK)/2_2_scan.odb,$(LINK_ENV)))
$(eval $(call openroad_stage,$(LINK),3_1_global.odb,place_global,$(LINK)/2_floorplan.odb $(LINK_SDC),$(LINK_ENV) PLACE_DENSITY=$(LINK_PLACE_DENSITY)))
$(eval $(call openroad_stage,$(LINK),3_2_stitch.odb,scan_stitch,$(LINK)/3_1_global.odb,$(LINK_ENV)))
$(eval $(call openroad_stage,$(LINK),3_place.odb,place,$(LINK)/3_2_stitch.odb $(LINK_SDC),$(LINK_ENV)))

# Clock tree, routing and the final database
LINK_ROUTE_ENV := $(LINK_ENV) TOP_LAYER=M6
$(eval $(call openroad_stage,$(LINK),4_1_tree.odb,cts,$(LINK)/3_place.odb $(LINK_SDC) flow/clock_balance.tcl flow/clock_parasitics.tcl,$(LINK_ROUTE_ENV)))
$(eval $(call openroad_stage,$(LINK),4_cts.odb,cts_repair,$(LINK)/4_1_tree.odb $(LINK_SDC),$(LINK_ROUTE_ENV)))
$(eval $(call openroad_stage,$(LINK),5_1_grt.odb,grt,$(LINK)/4_cts.odb $(LINK_SDC),$(LINK_ROUTE_ENV)))
$(eval $(call openroad_stage,$(LINK),5_2_route.odb,drt,$(LINK)/5_1_grt.odb,$(LINK_ROUTE_ENV)))
# Hold that the flow's own timing leaves, repaired on the routed database: r1 at both corners, then
# the scan inputs in shift at SS, where their hold binds.
$(eval $(call openroad_stage,$(LINK),5_2_route.spef,extract,$(LINK)/5_2_route.odb,$(LINK_ROUTE_ENV) EXTRACT_SOURCE=5_2_route))
$(eval $(call openroad_stage,$(LINK),5_3_eco.spef,extract,$(LINK)/5_3_eco.odb,$(LINK_ROUTE_ENV) EXTRACT_SOURCE=5_3_eco))
$(eval $(call openroad_stage,$(LINK),5_3_eco.odb,eco,$(LINK)/5_2_route.odb $(LINK)/5_2_route.spef $(LINK_SDC) flow/eco_route.tcl,$(LINK_ROUTE_ENV) ECO_SOURCE=5_2_route ECO_STAGE=5_3_eco FLOW_MODE=r1 ECO_CORNERS="SS FF" ECO_HOLD_MARGIN=3 ECO_HOLD_CELLS="1 2 3 4" ECO_GUARD_WRITE=$(LINK)/reports/eco_guard_nets.txt ECO_GUARD_SLACK=$(ECO_GUARD_SLACK)))
$(eval $(call openroad_stage,$(LINK),5_4_eco.odb,eco,$(LINK)/5_3_eco.odb $(LINK)/5_3_eco.spef $(LINK_SDC) flow/eco_route.tcl,$(LINK_ROUTE_ENV) ECO_SOURCE=5_3_eco ECO_STAGE=5_4_eco FLOW_MODE=shift ECO_CORNERS="SS FF" ECO_HOLD_MARGIN=10 ECO_HOLD_CELLS=1 ECO_GUARD_READ=$(LINK)/reports/eco_guard_nets.txt))
$(eval $(call openroad_stage,$(LINK),6_final.odb,final,$(LINK)/5_4_eco.odb,$(LINK_ROUTE_ENV) FINAL_SOURCE=5_4_eco))
$(LINK)/6_final.spef $(LINK)/6_final.v $(LINK)/6_final.def: $(LINK)/6_final.odb
	@test -f $@

$(foreach corner,SS FF,$(eval $(call openroad_stage,$(LINK),6_final_$(corner).sdf,sdf,$(LINK)/6_final.odb $(LINK)/6_final.spef $(LINK_SDC),$(LINK_ROUTE_ENV) SDF_CORNER=$(corner))))

$(LINK)/6_final.gds: $(LINK)/6_final.odb
	$(call stream,$(LINK),xch_link,,)

# Timing at placement in each mode, and a picture of the placed partition
LINK_PLACE_REPORTS := $(foreach mode,r1 r2 shift,$(LINK)/reports/place_timing_$(mode).txt)
$(foreach mode,r1 r2 shift,$(eval $(call openroad_stage,$(LINK),reports/place_timing_$(mode).txt,report_place,$(LINK)/3_place.odb $(LINK_SDC),$(LINK_ENV) FLOW_MODE=$(mode))))
$(eval $(call openroad_stage,$(LINK),reports/place.png,image,$(LINK)/3_place.odb,$(LINK_ENV) QT_QPA_PLATFORM=offscreen IMAGE_SOURCE=3_place IMAGE_REPORT=place IMAGE=runs/xch_link_place.png))
$(eval $(call openroad_stage,$(LINK),reports/route.png,image,$(LINK)/6_final.odb,$(LINK_ROUTE_ENV) QT_QPA_PLATFORM=offscreen IMAGE_SOURCE=6_final IMAGE_REPORT=route IMAGE=runs/xch_link_route.png))

# LINK VIEWS
# The top is placed against early views from the placed partition, with a clock tree estimated in the
# view's own session, and its own tree, routing and sign-off use the views of the routed partition.
# The partition's floorplan fixes its outline and pins, so both LEFs must be equal.
LINK_LIBS := $(foreach corner,$(LINK_VIEW_CORNERS),$(foreach mode,$(LINK_VIEW_MODES),$(LINK_VIEWS)/xch_link_$(corner)_$(mode).lib))
LINK_EARLY_VIEWS := $(LINK)/views_early
LINK_VIEW_INPUTS := $(LINK)/$(LINK_VIEW_SOURCE).odb $(if $(filter 6_final,$(LINK_VIEW_SOURCE)),$(LINK)/6_final.spef)

# link_views FOLDER, SOURCE, INPUTS, CORNERS
define link_views
$$(eval $$(call openroad_stage,$(1),xch_link.lef,abstract,$(LINK)/$(2).odb,$(LINK_ENV) VIEW_SOURCE=$(2) VIEW_DIR=$(1)))
$$(foreach corner,$(4),$$(foreach mode,$(LINK_VIEW_MODES),$$(eval $$(call openroad_stage,$(1),xch_link_$$(corner)_$$(mode).lib,abstract,$(3) $(LINK_SDC),$(LINK_ENV) VIEW_SOURCE=$(2) VIEW_DIR=$(1) VIEW_CORNER=$$(corner) FLOW_MODE=$$(mode)))))
endef
$(eval $(call link_views,$(LINK_VIEWS),$(LINK_VIEW_SOURCE),$(LINK_VIEW_INPUTS),$(LINK_VIEW_CORNERS)))
$(eval $(call link_views,$(LINK_EARLY_VIEWS),3_place,$(LINK)/3_place.odb,SS))

$(LINK)/stamps/lef_match: $(LINK_VIEWS)/xch_link.lef $(LINK_EARLY_VIEWS)/xch_link.lef
	@cmp $(word 1,$^) $(word 2,$^) || { echo "the routed partition's LEF differs from the early one"; exit 1; }
	@touch $@

# TOP
TOP_SRAM_LEFS := $(foreach macro,$(TOP_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
TOP_MACRO_LEFS := $(TOP_SRAM_LEFS) $(LINK_VIEWS)/xch_link.lef
TOP_MACRO_LIBS := $(foreach macro,$(TOP_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
TOP_ENV := DESIGN=abaya_xch LEVEL_DIR=$(TOP) MACRO_LEFS="$(TOP_SRAM_LEFS) $(LINK_EARLY_VIEWS)/xch_link.lef" \
  MACRO_LIBS="$(TOP_MACRO_LIBS) $(LINK_EARLY_VIEWS)/xch_link_CORNER_all.lib" SDC_FILE=$(TOP_SDC) FLOW_MODE=r1 \
  PLACE_PADDING="$(TOP_PLACE_PADDING)" PLACE_MAX_DISPLACEMENT="$(TOP_PLACE_MAX_DISPLACEMENT)"
TOP_ROUTE_ENV := DESIGN=abaya_xch LEVEL_DIR=$(TOP) MACRO_LEFS="$(TOP_SRAM_LEFS) $(LINK_VIEWS)/xch_link.lef" \
  MACRO_LIBS="$(TOP_MACRO_LIBS) $(LINK_VIEWS)/xch_link_CORNER_all.lib" SDC_FILE=$(TOP_SDC) \
  FLOW_MODE=r1 TOP_LAYER=M7 PLACE_PADDING="$(TOP_PLACE_PADDING)" PLACE_MAX_DISPLACEMENT="$(TOP_PLACE_MAX_DISPLACEMENT)"

$(TOP)/stamps/1_synth.v.md5: $(TOP_RTL) designs/abaya_xch.json flow/synth.tcl FORCE
	$(call sums,$(TOP_CELL_ESTIMATE) $(TOP_PERIOD_PS) $(TOP_BLACKBOXES) $(TOP_MACROS) $(TOP_KEEP_REGISTERS))

$(TOP)/1_synth.v: $(TOP)/stamps/1_synth.v.md5
	@mkdir -p $(TOP)/logs
	@echo "synth -> $@"
	@DESIGN=abaya_xch LEVEL_DIR=$(TOP) RTL_FILES="$(TOP_RTL)" BLACKBOXES="$(TOP_BLACKBOXES)" \
	  MACRO_LIBS="$(TOP_MACRO_LIBS)" CELL_ESTIMATE=$(TOP_CELL_ESTIMATE) CLOCK_PERIOD_PS=$(TOP_PERIOD_PS) \
	  KEEP_REGISTERS=$(TOP_KEEP_REGISTERS) \
	  $(YOSYS) -c flow/synth.tcl > $(TOP)/logs/synth.log 2>&1 \
	  || { tail -n 30 $(TOP)/logs/synth.log; exit 1; }

TOP_EARLY_LIBS := $(LINK_EARLY_VIEWS)/xch_link_SS_all.lib
TOP_VIEW_LIBS := $(foreach corner,SS FF,$(LINK_VIEWS)/xch_link_$(corner)_all.lib)

$(eval $(call openroad_stage,$(TOP),2_1_floorplan.odb,floorplan_top,$(TOP)/1_synth.v $(LINK_EARLY_VIEWS)/xch_link.lef,$(TOP_ENV)))
$(eval $(call openroad_stage,$(TOP),2_2_scan.odb,scan_swap,$(TOP)/2_1_floorplan.odb,$(TOP_ENV)))
$(eval $(call openroad_stage,$(TOP),2_floorplan.odb,pdn_top,$(TOP)/2_2_scan.odb,$(TOP_ENV)))
$(eval $(call openroad_stage,$(TOP),3_1_global.odb,place_global,$(TOP)/2_floorplan.odb $(TOP_SDC) $(TOP_EARLY_LIBS),$(TOP_ENV) PLACE_DENSITY=$(TOP_PLACE_DENSITY)))
$(eval $(call openroad_stage,$(TOP),3_2_stitch.odb,scan_stitch,$(TOP)/3_1_global.odb,$(TOP_ENV)))
$(eval $(call openroad_stage,$(TOP),3_place.odb,place,$(TOP)/3_2_stitch.odb $(TOP_SDC),$(TOP_ENV)))
TOP_PLACE_REPORTS := $(foreach mode,r1 r2 shift,$(TOP)/reports/place_timing_$(mode).txt)
$(foreach mode,r1 r2 shift,$(eval $(call openroad_stage,$(TOP),reports/place_timing_$(mode).txt,report_place,$(TOP)/3_place.odb $(TOP_SDC) $(TOP_EARLY_LIBS),$(TOP_ENV) FLOW_MODE=$(mode))))
$(eval $(call openroad_stage,$(TOP),reports/place.png,image,$(TOP)/3_place.odb,$(TOP_ENV) QT_QPA_PLATFORM=offscreen IMAGE_SOURCE=3_place IMAGE_REPORT=place IMAGE=runs/abaya_xch_place.png))
$(eval $(call openroad_stage,$(TOP),reports/route.png,image,$(TOP)/6_final.odb,$(TOP_ROUTE_ENV) QT_QPA_PLATFORM=offscreen IMAGE_SOURCE=6_final IMAGE_REPORT=route IMAGE=runs/abaya_xch_route.png))

# Clock tree, routing and the final database. The partitions' GDS goes into the top's.
TOP_CLOCK_SCRIPTS := flow/clock_balance.tcl flow/macro_clock.tcl flow/clock_parasitics.tcl
$(eval $(call openroad_stage,$(TOP),4_1_tree.odb,cts,$(TOP)/3_place.odb $(TOP_SDC) $(TOP_VIEW_LIBS) $(LINK)/stamps/lef_match $(TOP_CLOCK_SCRIPTS),$(TOP_ROUTE_ENV)))
$(eval $(call openroad_stage,$(TOP),4_cts.odb,cts_repair,$(TOP)/4_1_tree.odb $(TOP_SDC) $(TOP_VIEW_LIBS),$(TOP_ROUTE_ENV)))
# With TOP_GRT_CLOCK_BALANCE, the core clock is balanced again on global route parasitics in a stage of
# its own, and global routing starts from its database.
ifneq ($(TOP_GRT_CLOCK_BALANCE),)
$(eval $(call openroad_stage,$(TOP),4_2_balance.odb,grt,$(TOP)/4_cts.odb $(TOP_SDC) $(TOP_VIEW_LIBS) $(TOP_CLOCK_SCRIPTS),$(TOP_ROUTE_ENV) GRT_ADJUST="$(TOP_GRT_ADJUST)" GRT_CLOCK_BALANCE=1))
endif
TOP_GRT_SOURCE := $(if $(TOP_GRT_CLOCK_BALANCE),4_2_balance,4_cts)
$(eval $(call openroad_stage,$(TOP),5_1_grt.odb,grt,$(TOP)/$(TOP_GRT_SOURCE).odb $(TOP_SDC) $(TOP_VIEW_LIBS),$(TOP_ROUTE_ENV) GRT_ADJUST="$(TOP_GRT_ADJUST)"$(if $(TOP_GRT_CLOCK_BALANCE), GRT_SOURCE=4_2_balance)))
$(eval $(call openroad_stage,$(TOP),5_2_route.odb,drt,$(TOP)/5_1_grt.odb,$(TOP_ROUTE_ENV) DRT_END_ITER=$(TOP_DRT_END_ITER)))
$(eval $(call openroad_stage,$(TOP),5_2_route.spef,extract,$(TOP)/5_2_route.odb,$(TOP_ROUTE_ENV) EXTRACT_SOURCE=5_2_route))
$(eval $(call openroad_stage,$(TOP),5_3_eco.spef,extract,$(TOP)/5_3_eco.odb,$(TOP_ROUTE_ENV) EXTRACT_SOURCE=5_3_eco))
$(eval $(call openroad_stage,$(TOP),5_3_eco.odb,eco,$(TOP)/5_2_route.odb $(TOP)/5_2_route.spef $(TOP_SDC) $(TOP_VIEW_LIBS) flow/eco_clock_leaves.tcl flow/eco_test_select.tcl flow/eco_route.tcl,$(TOP_ROUTE_ENV) ECO_SOURCE=5_2_route ECO_STAGE=5_3_eco FLOW_MODE=r1 ECO_CORNERS="SS FF" ECO_HOLD_MARGIN=3 ECO_HOLD_CELLS="1 2 3 4" ECO_BEFORE_HOLD="flow/eco_clock_leaves.tcl flow/eco_test_select.tcl" ECO_CLOCK_SLEW=$(TOP_ECO_CLOCK_SLEW) ECO_CLOCK_SPAN=$(TOP_ECO_CLOCK_SPAN)$(if $(TOP_ECO_SETUP_MARGIN), ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN)) DRT_END_ITER=$(TOP_ECO_DRT_END_ITER) ECO_GLOBAL_ROUTE_FULL=1 GRT_ADJUST="$(TOP_GRT_ADJUST)" ECO_GUARD_WRITE=$(TOP)/reports/eco_guard_nets.txt ECO_GUARD_SLACK=$(ECO_GUARD_SLACK)))
$(eval $(call openroad_stage,$(TOP),5_4_eco.odb,eco,$(TOP)/5_3_eco.odb $(TOP)/5_3_eco.spef $(TOP_SDC) $(TOP_VIEW_LIBS) flow/eco_output_hold.tcl flow/eco_route.tcl,$(TOP_ROUTE_ENV) ECO_SOURCE=5_3_eco ECO_STAGE=5_4_eco FLOW_MODE=shift ECO_CORNERS="SS FF" ECO_HOLD_MARGIN=10 ECO_HOLD_CELLS=1$(if $(TOP_ECO_SHIFT_ALIGN), ECO_SHIFT_ALIGN="$(TOP_ECO_SHIFT_ALIGN)")$(if $(TOP_ECO_SHIFT_OUTPUT_HOLD), ECO_BEFORE_HOLD=flow/eco_output_hold.tcl ECO_OUTPUT_HOLD="apb_clock apb_outputs $(TOP_ECO_SHIFT_OUTPUT_HOLD) core_clock local_outputs $(TOP_ECO_SHIFT_LOCAL_HOLD)") ECO_GUARD_READ=$(TOP)/reports/eco_guard_nets.txt DRT_END_ITER=$(TOP_ECO_DRT_END_ITER) ECO_GLOBAL_ROUTE_FULL=1 GRT_ADJUST="$(TOP_GRT_ADJUST)"))
# The last ECO: r1 at both corners again, on the extracted wires of both earlier ECOs: slew and
# capacitance repair, setup repair by sizing, and hold repair. The clock leaf step runs in the first
# ECO, so that both later ECOs repair hold on the extracted wires that it gives: run in this ECO, after
# its hold repair it left 38 misses at FF (runs/top_route_09.rst), and before it 62 misses at SS up to
# -45.5 ps at FF, since the copy of a split leaf buffer lengthened its parent net's wire to the other
# leaves by 55 ps, which the session, holding the old extracted wire, did not see (runs/top_route_10.rst).
$(eval $(call openroad_stage,$(TOP),5_4_eco.spef,extract,$(TOP)/5_4_eco.odb,$(TOP_ROUTE_ENV) EXTRACT_SOURCE=5_4_eco))
$(eval $(call openroad_stage,$(TOP),5_5_eco.odb,eco,$(TOP)/5_4_eco.odb $(TOP)/5_4_eco.spef $(TOP_SDC) $(TOP_VIEW_LIBS) flow/eco_design.tcl flow/eco_route.tcl,$(TOP_ROUTE_ENV) ECO_SOURCE=5_4_eco ECO_STAGE=5_5_eco FLOW_MODE=r1 ECO_CORNERS="SS FF" ECO_HOLD_MARGIN=3 ECO_HOLD_CELLS="1 2 3 4" ECO_BEFORE_HOLD=flow/eco_design.tcl ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) ECO_SLEW_MARGIN=$(TOP_ECO_SLEW_MARGIN) ECO_SLEW_LIMIT=$(TOP_SLEW_LIMIT) ECO_OUTPUT_MARGIN=$(TOP_ECO_OUTPUT_MARGIN) DRT_END_ITER=$(TOP_ECO_DRT_END_ITER) ECO_GLOBAL_ROUTE_FULL=1 GRT_ADJUST="$(TOP_GRT_ADJUST)"))
# The slew round: the last ECO's repairs again, on the extracted wires of its own route, for the nets
# that its route lengthened. On the ECO test top-ecotest-11 three nets whose drivers the last ECO had
# sized for the slew limit came out of its route twice as long (73 to 150 um) and 281 to 287 ps at
# sign-off (runs/top_route_11.rst). This round takes only the pins over the limit itself
# (TOP_ECO_ROUND_SLEW_MARGIN), so that it changes few nets.
$(eval $(call openroad_stage,$(TOP),5_5_eco.spef,extract,$(TOP)/5_5_eco.odb,$(TOP_ROUTE_ENV) EXTRACT_SOURCE=5_5_eco))
$(eval $(call openroad_stage,$(TOP),5_6_eco.odb,eco,$(TOP)/5_5_eco.odb $(TOP)/5_5_eco.spef $(TOP_SDC) $(TOP_VIEW_LIBS) flow/eco_design.tcl flow/eco_route.tcl,$(TOP_ROUTE_ENV) ECO_SOURCE=5_5_eco ECO_STAGE=5_6_eco FLOW_MODE=r1 ECO_CORNERS="SS FF" ECO_HOLD_MARGIN=3 ECO_HOLD_CELLS="1 2 3 4" ECO_BEFORE_HOLD=flow/eco_design.tcl ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) ECO_SLEW_MARGIN=$(TOP_ECO_ROUND_SLEW_MARGIN) ECO_SLEW_LIMIT=$(TOP_SLEW_LIMIT) ECO_OUTPUT_MARGIN=$(TOP_ECO_OUTPUT_MARGIN) DRT_END_ITER=$(TOP_ECO_DRT_END_ITER) ECO_GLOBAL_ROUTE_FULL=1 GRT_ADJUST="$(TOP_GRT_ADJUST)"))
# The scan output ECO: shift at both corners on the extracted wires of the last ECO's round, with the
# scan outputs held TOP_ECO_SCAN_OUTPUT_HOLD inside their hold budget for the flat reference, and the
# APB and local outputs as in the shift ECO. Its hold repair takes the smallest delay cell alone and
# leaves the nets of r1 paths under ECO_GUARD_SLACK alone, as the shift ECO does.
$(eval $(call openroad_stage,$(TOP),5_6_eco.spef,extract,$(TOP)/5_6_eco.odb,$(TOP_ROUTE_ENV) EXTRACT_SOURCE=5_6_eco))
$(eval $(call openroad_stage,$(TOP),5_7_eco.odb,eco,$(TOP)/5_6_eco.odb $(TOP)/5_6_eco.spef $(TOP_SDC) $(TOP_VIEW_LIBS) flow/eco_scan_outputs.tcl flow/eco_output_hold.tcl flow/eco_route.tcl,$(TOP_ROUTE_ENV) ECO_SOURCE=5_6_eco ECO_STAGE=5_7_eco FLOW_MODE=shift ECO_CORNERS="SS FF" ECO_HOLD_MARGIN=10 ECO_HOLD_CELLS=1 ECO_BEFORE_HOLD="flow/eco_scan_outputs.tcl flow/eco_output_hold.tcl" ECO_OUTPUT_HOLD="scan_clock scan_outputs $(TOP_ECO_SCAN_OUTPUT_HOLD) apb_clock apb_outputs $(TOP_ECO_SHIFT_OUTPUT_HOLD) core_clock local_outputs $(TOP_ECO_SHIFT_LOCAL_HOLD)" ECO_GUARD_READ=$(TOP)/reports/eco_guard_nets.txt DRT_END_ITER=$(TOP_ECO_DRT_END_ITER) ECO_GLOBAL_ROUTE_FULL=1 GRT_ADJUST="$(TOP_GRT_ADJUST)"))
# The partition views ECO, outside the default build: with TOP_LINK_VIEWS_ECO set, the final database
# comes from the last ECO's repairs once more (5_8_eco), on the extracted wires of the scan output
# ECO, timed against the partition views of this build. It serves a routed top that was laid out
# against an earlier partition with the same outline and pins, whose database is then kept with
# make -o $(TOP)/5_7_eco.odb. The new partition's scan_en pin read 22 fF where the old one read 0.7,
# and the top's scan_en buffers that drive it went over the slew limit. A top laid out from its tree
# against the current views does not need this round.
$(eval $(call openroad_stage,$(TOP),5_7_eco.spef,extract,$(TOP)/5_7_eco.odb,$(TOP_ROUTE_ENV) EXTRACT_SOURCE=5_7_eco))
$(eval $(call openroad_stage,$(TOP),5_8_eco.odb,eco,$(TOP)/5_7_eco.odb $(TOP)/5_7_eco.spef $(TOP_SDC) $(TOP_VIEW_LIBS) flow/eco_design.tcl flow/eco_route.tcl,$(TOP_ROUTE_ENV) ECO_SOURCE=5_7_eco ECO_STAGE=5_8_eco FLOW_MODE=r1 ECO_CORNERS="SS FF" ECO_HOLD_MARGIN=3 ECO_HOLD_CELLS="1 2 3 4" ECO_BEFORE_HOLD=flow/eco_design.tcl ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) ECO_SLEW_MARGIN=$(TOP_ECO_SLEW_MARGIN) ECO_SLEW_LIMIT=$(TOP_SLEW_LIMIT) ECO_OUTPUT_MARGIN=$(TOP_ECO_OUTPUT_MARGIN) DRT_END_ITER=$(TOP_ECO_DRT_END_ITER) ECO_GLOBAL_ROUTE_FULL=1 GRT_ADJUST="$(TOP_GRT_ADJUST)"))
TOP_FINAL_SOURCE := $(if $(TOP_LINK_VIEWS_ECO),5_8_eco,5_7_eco)
$(eval $(call openroad_stage,$(TOP),6_final.odb,final,$(TOP)/$(TOP_FINAL_SOURCE).odb,$(TOP_ROUTE_ENV) FINAL_SOURCE=$(TOP_FINAL_SOURCE)))
$(TOP)/6_final.spef $(TOP)/6_final.v $(TOP)/6_final.def: $(TOP)/6_final.odb
	@test -f $@

$(TOP)/6_final.gds: $(TOP)/6_final.odb $(LINK)/6_final.gds $(LINK)/stamps/lef_match
	$(call stream,$(TOP),abaya_xch,$(TOP_MACRO_LEFS),$(CURDIR)/$(LINK)/6_final.gds)

# TARGETS
.PHONY: synth-link place-link views-link synth-top place-top route-link route-top bench early check-floorplan model model-faults ci signoff \
  fourstate fourstate-case rate-switch rate-switch-case rate-switch-place rate-switch-final

synth-link: $(LINK)/1_synth.v
place-link: $(LINK)/3_place.odb $(LINK_PLACE_REPORTS) $(LINK)/reports/place.png
views-link: $(LINK_VIEWS)/xch_link.lef $(LINK_LIBS)
synth-top: $(TOP)/1_synth.v
place-top: $(TOP)/3_place.odb $(TOP_PLACE_REPORTS) $(TOP)/reports/place.png
route-link: $(LINK)/6_final.gds $(LINK)/reports/route.png
route-top: $(TOP)/6_final.gds $(TOP)/reports/route.png

bench:
	$(SIGNOFF) run signoff/xch_link.toml --only design,bench --out build/bench_run/xch_link
	$(SIGNOFF) run signoff/abaya_xch.toml --only design,bench --out build/bench_run/abaya_xch

early: $(LINK)/3_place.odb $(TOP)/1_synth.v
	$(SIGNOFF) run signoff/xch_link.toml --early $(LINK)/3_place.odb --out build/early/xch_link
	$(SIGNOFF) run signoff/abaya_xch.toml --early $(TOP)/1_synth.v --out build/early/abaya_xch

check-floorplan: $(LINK)/3_place.odb $(TOP)/3_place.odb
	openroad -python -exit scripts/check_floorplan.py xch_link $(LINK)/3_place.odb
	openroad -python -exit scripts/check_floorplan.py abaya_xch $(TOP)/3_place.odb

model:
	$(MAKE) -C model

model-faults:
	$(MAKE) -C model faults

# OWN SIMULATION CHECKS
fourstate:
	FLOW_HOME=$(FLOW_HOME) scripts/run_fourstate.sh

fourstate-case:
	FLOW_HOME=$(FLOW_HOME) scripts/run_fourstate.sh --case tests/cases/fourstate_apb_reset_missing

rate-switch:
	FLOW_HOME=$(FLOW_HOME) scripts/run_rate_switch.sh

rate-switch-case:
	FLOW_HOME=$(FLOW_HOME) scripts/run_rate_switch.sh --seeds "1 2" --case tests/cases/rate_switch_plain_mux

rate-switch-final: $(LINK)/6_final.odb $(LINK)/6_final.spef $(LINK)/6_final_SS.sdf $(LINK)/6_final_FF.sdf
	for corner in SS FF; do \
	  FLOW_HOME=$(FLOW_HOME) scripts/run_rate_switch.sh --odb $< --spef $(LINK)/6_final.spef --sdf $(LINK)/6_final_$$corner.sdf \
	    --corner $$corner --out build/ownsims/rate_switch_final_$$corner \
	    --tx-net 'dut.\u_tx_mux.u_nand_out .Y' --rx-net 'dut.\u_rx_mux.u_nand_out .Y' || status=1; \
	done; exit $${status:-0}

rate-switch-place: $(LINK)/3_place.odb
	FLOW_HOME=$(FLOW_HOME) scripts/run_rate_switch.sh --odb $< --out build/ownsims/rate_switch_place \
	  --tx-net 'dut.\u_tx_mux.u_nand_out .Y' --rx-net 'dut.\u_rx_mux.u_nand_out .Y'

# The checks of every landing: the bench, its mutants and coverage at both levels, the partition through placement with
# its early sign-off, the top's early sign-off on its netlist, and the floorplan and scan check with its bad case.
CI := build/ci

ci: $(LINK)/3_place.odb $(LINK_PLACE_REPORTS) $(TOP)/1_synth.v
	@mkdir -p $(CI)
	$(SIGNOFF) run signoff/xch_link.toml --only lock,design,bench,mutants,coverage --out $(CI)/xch_link
	$(SIGNOFF) run signoff/abaya_xch.toml --only lock,design,bench,mutants,coverage --out $(CI)/abaya_xch
	$(SIGNOFF) run signoff/xch_link.toml --early $(LINK)/3_place.odb --out $(CI)/xch_link_early
	$(SIGNOFF) run signoff/abaya_xch.toml --early $(TOP)/1_synth.v --out $(CI)/abaya_xch_early
	openroad -python -exit scripts/check_floorplan.py xch_link $(LINK)/3_place.odb
	! openroad -python -exit scripts/check_floorplan.py xch_link tests/cases/floorplan_bad/xch_link.def \
	  > $(CI)/floorplan_bad.log 2>&1
	grep -q "^FLOORPLAN FAIL xch_link: " $(CI)/floorplan_bad.log

# Every level from its sources to GDS, the sign-off of each and the project's own checks after layout.
# The partition is signed off first, since the top's check of its levels reads that run.
signoff: $(LINK)/6_final.gds $(LINK_LIBS) $(LINK_VIEWS)/xch_link.lef $(TOP)/6_final.gds
	$(SIGNOFF) run signoff/xch_link.toml -j $(THREADS) --record
	$(SIGNOFF) run signoff/abaya_xch.toml -j $(THREADS) --record
	$(MAKE) scan-shift SCAN_SHIFT_LINK_DB=$(LINK)/6_final.odb SCAN_SHIFT_TOP_DB=$(TOP)/6_final.odb
	$(MAKE) rate-switch-final fourstate
	$(MAKE) -j3 clock-tree flat-timing
	$(MAKE) idle-ratio slvt
include flow/checks.mk
