SHELL := /bin/bash
.DEFAULT_GOAL := place-top

FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export THREADS := 6

YOSYS := yosys
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
SIGNOFF := signoff

LINK := build/xch_link
TOP := build/abaya_xch
LINK_VIEWS := $(LINK)/views

include flow/config_link.mk
include flow/config_top.mk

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
define openroad_stage
$(1)/stamps/$(2).md5: $(4) flow/$(3).tcl flow/platform.tcl FORCE
	$$(call sums,$(5))

$(1)/$(2): $(1)/stamps/$(2).md5
	@mkdir -p $(1)/logs
	@echo "$(3) -> $(1)/$(2)"
	@$(5) $(OPENROAD) flow/$(3).tcl > $(1)/logs/$(notdir $(2)).log 2>&1 \
	  || { tail -n 30 $(1)/logs/$(notdir $(2)).log; exit 1; }
endef

.PHONY: FORCE
FORCE:

# LINK PARTITION
LINK_ENV := DESIGN=xch_link LEVEL_DIR=$(LINK) MACRO_LEFS= MACRO_LIBS= SDC_FILE=$(LINK_SDC) \
  FLOW_MODE=r1 PLACE_DENSITY=$(LINK_PLACE_DENSITY)

$(LINK)/stamps/1_synth.v.md5: $(LINK_RTL) designs/xch_link.json flow/synth.tcl FORCE
	$(call sums,$(LINK_CELL_ESTIMATE) $(LINK_PERIOD_PS))

$(LINK)/1_synth.v: $(LINK)/stamps/1_synth.v.md5
	@mkdir -p $(LINK)/logs
	@echo "synth -> $@"
	@DESIGN=xch_link LEVEL_DIR=$(LINK) RTL_FILES="$(LINK_RTL)" BLACKBOXES= MACRO_LIBS= \
	  CELL_ESTIMATE=$(LINK_CELL_ESTIMATE) CLOCK_PERIOD_PS=$(LINK_PERIOD_PS) \
	  $(YOSYS) -c flow/synth.tcl > $(LINK)/logs/synth.log 2>&1 \
	  || { tail -n 30 $(LINK)/logs/synth.log; exit 1; }

$(eval $(call openroad_stage,$(LINK),2_1_floorplan.odb,floorplan_link,$(LINK)/1_synth.v,$(LINK_ENV)))
$(eval $(call openroad_stage,$(LINK),2_2_scan.odb,scan_swap,$(LINK)/2_1_floorplan.odb,$(LINK_ENV)))
$(eval $(call openroad_stage,$(LINK),2_floorplan.odb,pdn_link,$(LINK)/2_2_scan.odb,$(LINK_ENV)))
$(eval $(call openroad_stage,$(LINK),3_1_global.odb,place_global,$(LINK)/2_floorplan.odb $(LINK_SDC),$(LINK_ENV)))
$(eval $(call openroad_stage,$(LINK),3_2_stitch.odb,scan_stitch,$(LINK)/3_1_global.odb,$(LINK_ENV)))
$(eval $(call openroad_stage,$(LINK),3_place.odb,place,$(LINK)/3_2_stitch.odb $(LINK_SDC),$(LINK_ENV)))

# Timing at placement in each mode, and a picture of the placed partition
LINK_PLACE_REPORTS := $(foreach mode,r1 r2 shift,$(LINK)/reports/place_timing_$(mode).txt)
$(foreach mode,r1 r2 shift,$(eval $(call openroad_stage,$(LINK),reports/place_timing_$(mode).txt,report_place,$(LINK)/3_place.odb $(LINK_SDC),$(LINK_ENV) FLOW_MODE=$(mode))))
$(eval $(call openroad_stage,$(LINK),reports/place.png,image,$(LINK)/3_place.odb,$(LINK_ENV) QT_QPA_PLATFORM=offscreen IMAGE=runs/xch_link_place.png))

# LINK VIEWS
LINK_LIBS := $(foreach corner,$(LINK_VIEW_CORNERS),$(foreach mode,$(LINK_VIEW_MODES),$(LINK_VIEWS)/xch_link_$(corner)_$(mode).lib))

$(eval $(call openroad_stage,$(LINK_VIEWS),xch_link.lef,abstract,$(LINK)/$(LINK_VIEW_SOURCE).odb,$(LINK_ENV) VIEW_SOURCE=$(LINK_VIEW_SOURCE)))
$(foreach corner,$(LINK_VIEW_CORNERS),$(foreach mode,$(LINK_VIEW_MODES),$(eval $(call openroad_stage,$(LINK_VIEWS),xch_link_$(corner)_$(mode).lib,abstract,$(LINK)/$(LINK_VIEW_SOURCE).odb $(LINK_SDC),$(LINK_ENV) VIEW_SOURCE=$(LINK_VIEW_SOURCE) VIEW_CORNER=$(corner) FLOW_MODE=$(mode)))))

# TOP
TOP_MACRO_LEFS := $(foreach macro,$(TOP_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) $(LINK_VIEWS)/xch_link.lef
TOP_MACRO_LIBS := $(foreach macro,$(TOP_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
TOP_ENV := DESIGN=abaya_xch LEVEL_DIR=$(TOP) MACRO_LEFS="$(TOP_MACRO_LEFS)" \
  MACRO_LIBS="$(TOP_MACRO_LIBS) $(LINK_VIEWS)/xch_link_CORNER_r1.lib" SDC_FILE=$(TOP_SDC) \
  FLOW_MODE=r1 PLACE_DENSITY=$(TOP_PLACE_DENSITY)

$(TOP)/stamps/1_synth.v.md5: $(TOP_RTL) designs/abaya_xch.json flow/synth.tcl FORCE
	$(call sums,$(TOP_CELL_ESTIMATE) $(TOP_PERIOD_PS) $(TOP_BLACKBOXES) $(TOP_MACROS))

$(TOP)/1_synth.v: $(TOP)/stamps/1_synth.v.md5
	@mkdir -p $(TOP)/logs
	@echo "synth -> $@"
	@DESIGN=abaya_xch LEVEL_DIR=$(TOP) RTL_FILES="$(TOP_RTL)" BLACKBOXES="$(TOP_BLACKBOXES)" \
	  MACRO_LIBS="$(TOP_MACRO_LIBS)" CELL_ESTIMATE=$(TOP_CELL_ESTIMATE) CLOCK_PERIOD_PS=$(TOP_PERIOD_PS) \
	  $(YOSYS) -c flow/synth.tcl > $(TOP)/logs/synth.log 2>&1 \
	  || { tail -n 30 $(TOP)/logs/synth.log; exit 1; }

TOP_VIEW_LIBS := $(foreach corner,SS,$(LINK_VIEWS)/xch_link_$(corner)_r1.lib)

$(eval $(call openroad_stage,$(TOP),2_1_floorplan.odb,floorplan_top,$(TOP)/1_synth.v $(LINK_VIEWS)/xch_link.lef,$(TOP_ENV)))
$(eval $(call openroad_stage,$(TOP),2_2_scan.odb,scan_swap,$(TOP)/2_1_floorplan.odb,$(TOP_ENV)))
$(eval $(call openroad_stage,$(TOP),2_floorplan.odb,pdn_top,$(TOP)/2_2_scan.odb,$(TOP_ENV)))
$(eval $(call openroad_stage,$(TOP),3_1_global.odb,place_global,$(TOP)/2_floorplan.odb $(TOP_SDC) $(TOP_VIEW_LIBS),$(TOP_ENV)))
$(eval $(call openroad_stage,$(TOP),3_2_stitch.odb,scan_stitch,$(TOP)/3_1_global.odb,$(TOP_ENV)))
$(eval $(call openroad_stage,$(TOP),3_place.odb,place,$(TOP)/3_2_stitch.odb $(TOP_SDC),$(TOP_ENV)))
TOP_PLACE_REPORTS := $(foreach mode,r1 r2 shift,$(TOP)/reports/place_timing_$(mode).txt)
$(foreach mode,r1 r2 shift,$(eval $(call openroad_stage,$(TOP),reports/place_timing_$(mode).txt,report_place,$(TOP)/3_place.odb $(TOP_SDC) $(LINK_VIEWS)/xch_link_SS_$(mode).lib,$(subst _r1.lib,_$(mode).lib,$(TOP_ENV)) FLOW_MODE=$(mode))))
$(eval $(call openroad_stage,$(TOP),reports/place.png,image,$(TOP)/3_place.odb,$(TOP_ENV) QT_QPA_PLATFORM=offscreen IMAGE=runs/abaya_xch_place.png))

# TARGETS
.PHONY: synth-link place-link views-link synth-top place-top bench early check-floorplan model model-faults ci signoff \
  fourstate fourstate-case rate-switch rate-switch-case rate-switch-place

synth-link: $(LINK)/1_synth.v
place-link: $(LINK)/3_place.odb $(LINK_PLACE_REPORTS) $(LINK)/reports/place.png
views-link: $(LINK_VIEWS)/xch_link.lef $(LINK_LIBS)
synth-top: $(TOP)/1_synth.v
place-top: $(TOP)/3_place.odb $(TOP_PLACE_REPORTS) $(TOP)/reports/place.png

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

rate-switch-place: $(LINK)/3_place.odb
	FLOW_HOME=$(FLOW_HOME) scripts/run_rate_switch.sh --odb $< --out build/ownsims/rate_switch_place \
	  --tx-net 'dut.\u_tx_mux.u_nand_out .Y' --rx-net 'dut.\u_rx_mux.u_nand_out .Y'

# The checks of every landing: the bench and its mutants at both levels, the partition through placement with
# its early sign-off, the top's early sign-off on its netlist, and the floorplan and scan check with its bad case.
CI := build/ci

ci: $(LINK)/3_place.odb $(LINK_PLACE_REPORTS) $(TOP)/1_synth.v
	@mkdir -p $(CI)
	$(SIGNOFF) run signoff/xch_link.toml --only lock,design,bench,mutants --out $(CI)/xch_link
	$(SIGNOFF) run signoff/abaya_xch.toml --only lock,design,bench,mutants --out $(CI)/abaya_xch
	$(SIGNOFF) run signoff/xch_link.toml --early $(LINK)/3_place.odb --out $(CI)/xch_link_early
	$(SIGNOFF) run signoff/abaya_xch.toml --early $(TOP)/1_synth.v --out $(CI)/abaya_xch_early
	openroad -python -exit scripts/check_floorplan.py xch_link $(LINK)/3_place.odb
	! openroad -python -exit scripts/check_floorplan.py xch_link tests/cases/floorplan_bad/xch_link.def \
	  > $(CI)/floorplan_bad.log 2>&1
	grep -q "^FLOORPLAN FAIL xch_link: " $(CI)/floorplan_bad.log

# Clock tree, routing and the final databases are not in this flow yet, so this target stops at the
# first of them that it cannot make.
signoff: $(LINK)/6_final.gds $(TOP)/6_final.gds
	$(SIGNOFF) run signoff/xch_link.toml
	$(SIGNOFF) run signoff/abaya_xch.toml
