# OWN CHECKS AFTER LAYOUT
# The final stage brings its own netlists and SPEF. An earlier stage (OWN_STAGE=4_cts) is read from
# its databases with parasitics estimated from the placement, which serves only to try the scripts.
# Each timing session takes one thread, so run with -j3.
OWN := build/ownchecks
OWN_STAGE ?= 6_final
OWN_DIR := $(OWN)/$(OWN_STAGE)
OWN_STA := sta -no_init -no_splash -threads 1 -exit
OWN_CORNERS := SS FF
OWN_SIM_THREADS ?= 3

ifeq ($(OWN_STAGE),6_final)
OWN_TOP_NETLIST := $(TOP)/6_final.v
OWN_LINK_NETLIST := $(LINK)/6_final.v
OWN_TOP_SPEF := $(TOP)/6_final.spef
OWN_LINK_SPEF := $(LINK)/6_final.spef
else
OWN_TOP_NETLIST := $(OWN_DIR)/abaya_xch.v
OWN_LINK_NETLIST := $(OWN_DIR)/xch_link.v
OWN_TOP_SPEF := $(OWN_DIR)/abaya_xch.spef
OWN_LINK_SPEF := $(OWN_DIR)/xch_link.spef

$(OWN_DIR)/xch_link.v: $(LINK)/$(OWN_STAGE).odb scripts/flat_netlist.tcl
	@mkdir -p $(@D)
	@echo "flat_netlist.tcl -> $@"
	@$(LINK_ENV) THREADS=1 DATABASE=$< NETLIST=$@.tmp ESTIMATED_SPEF=$(OWN_LINK_SPEF) \
	  openroad -no_init -no_splash -exit -threads 1 scripts/flat_netlist.tcl > $(@:.v=.log) 2>&1 \
	  || { tail -n 20 $(@:.v=.log); exit 1; }
	@mv $@.tmp $@

$(OWN_DIR)/abaya_xch.v: $(TOP)/$(OWN_STAGE).odb scripts/flat_netlist.tcl
	@mkdir -p $(@D)
	@echo "flat_netlist.tcl -> $@"
	@$(TOP_ENV) THREADS=1 DATABASE=$< NETLIST=$@.tmp ESTIMATED_SPEF=$(OWN_TOP_SPEF) \
	  openroad -no_init -no_splash -exit -threads 1 scripts/flat_netlist.tcl > $(@:.v=.log) 2>&1 \
	  || { tail -n 20 $(@:.v=.log); exit 1; }
	@mv $@.tmp $@

$(OWN_LINK_SPEF): $(OWN_LINK_NETLIST)
	@test -f $@

$(OWN_TOP_SPEF): $(OWN_TOP_NETLIST)
	@test -f $@
endif

OWN_INPUTS := $(OWN_TOP_NETLIST) $(OWN_LINK_NETLIST) $(OWN_TOP_SPEF) $(OWN_LINK_SPEF)
OWN_ENV := PLATFORM_DIR=$(PLATFORM_DIR) TOP_NETLIST=$(OWN_TOP_NETLIST) LINK_NETLIST=$(OWN_LINK_NETLIST) \
  TOP_SPEF=$(OWN_TOP_SPEF) LINK_SPEF=$(OWN_LINK_SPEF)
FLAT_SCRIPTS := scripts/flat_design.tcl constraints/abaya_xch.sdc

# flat_session SCRIPT, REPORT VARIABLE, CASE: one sta session for the mode and corner named by the
# report's file name (MODE_CORNER.txt). The verdict is in the report, so a failing check still
# leaves the session's exit clean, and a session that stops leaves no report.
define flat_session
	@mkdir -p $(@D)
	@echo "$(notdir $(1)) $(basename $(@F)) -> $@"
	@$(OWN_ENV) FLAT_MODE=$(word 1,$(subst _, ,$(basename $(@F)))) FLAT_CORNER=$(word 2,$(subst _, ,$(basename $(@F)))) \
	  FLAT_CASE=$(3) $(2)=$@.tmp $(OWN_STA) $(1) > $(@:.txt=.log) 2>&1 || { tail -n 20 $(@:.txt=.log); exit 1; }
	@test -f $@.tmp || { echo "$(1) wrote no report, see $(@:.txt=.log)"; exit 1; }
	@mv $@.tmp $@
endef

# CLOCK TREE
CLOCK_TREE_REPORTS := $(foreach mode,r1 r2,$(foreach corner,$(OWN_CORNERS),$(OWN_DIR)/clock_tree/$(mode)_$(corner).txt))

$(OWN_DIR)/clock_tree/%.txt: $(OWN_INPUTS) scripts/clock_tree_report.tcl $(FLAT_SCRIPTS) FORCE
	$(call flat_session,scripts/clock_tree_report.tcl,CLOCK_REPORT,)

$(OWN_DIR)/clock_tree_case/%.txt: $(OWN_INPUTS) scripts/clock_tree_report.tcl $(FLAT_SCRIPTS) FORCE
	$(call flat_session,scripts/clock_tree_report.tcl,CLOCK_REPORT,tests/cases/clock_tree_late_branch/case.tcl)

# FLAT TIMING
FLAT_TIMING_REPORTS := $(foreach mode,r1 r2 shift,$(foreach corner,$(OWN_CORNERS),$(OWN_DIR)/flat_timing/$(mode)_$(corner).txt))

$(OWN_DIR)/flat_timing/%.txt: $(OWN_INPUTS) scripts/flat_timing.tcl $(FLAT_SCRIPTS) FORCE
	$(call flat_session,scripts/flat_timing.tcl,TIMING_REPORT,)

$(OWN_DIR)/flat_timing_case/%.txt: $(OWN_INPUTS) scripts/flat_timing.tcl $(FLAT_SCRIPTS) FORCE
	$(call flat_session,scripts/flat_timing.tcl,TIMING_REPORT,tests/cases/flat_timing_slow_cell/case.tcl)

$(OWN_DIR)/flat_timing_case_scan/%.txt: $(OWN_INPUTS) scripts/flat_timing.tcl $(FLAT_SCRIPTS) FORCE
	$(call flat_session,scripts/flat_timing.tcl,TIMING_REPORT,tests/cases/flat_timing_unclocked_scan_input/case.tcl)

$(OWN_DIR)/flat_timing_case_shift/%.txt: $(OWN_INPUTS) scripts/flat_timing.tcl $(FLAT_SCRIPTS) FORCE
	$(call flat_session,scripts/flat_timing.tcl,TIMING_REPORT,tests/cases/flat_timing_shift_scan_select/case.tcl)

# expect_failure REPORT, CASE: the case's report must fail, with every line of its expect file in it.
define expect_failure
	@grep -q "FAIL" $(1) || { echo "the case $(2) passed, see $(1)"; exit 1; }
	@while read -r line; do grep -q -F -- "$$line" $(1) || { echo "the case $(2) failed without \"$$line\", see $(1)"; exit 1; }; done < $(2)/expect
	@echo "the case $(2) failed as expected"
endef

# TARGETS
.PHONY: clock-tree clock-tree-case flat-timing flat-timing-case idle-ratio idle-ratio-case slvt slvt-case

clock-tree: $(CLOCK_TREE_REPORTS)
	@grep -h "^FAIL\|^CLOCK TREE" $^
	@! grep -q "^CLOCK TREE FAIL" $^

clock-tree-case: $(OWN_DIR)/clock_tree_case/r1_SS.txt
	$(call expect_failure,$<,tests/cases/clock_tree_late_branch)

flat-timing: $(FLAT_TIMING_REPORTS)
	@grep -h "^FAIL\|^FLAT TIMING" $^
	@! grep -q "^FLAT TIMING FAIL" $^

flat-timing-case: $(OWN_DIR)/flat_timing_case/r1_SS.txt $(OWN_DIR)/flat_timing_case_scan/r1_SS.txt \
  $(OWN_DIR)/flat_timing_case_shift/shift_SS.txt
	$(call expect_failure,$(word 1,$^),tests/cases/flat_timing_slow_cell)
	$(call expect_failure,$(word 2,$^),tests/cases/flat_timing_unclocked_scan_input)
	$(call expect_failure,$(word 3,$^),tests/cases/flat_timing_shift_scan_select)

# IDLE RATIO
# The activity comes from the bench's idle and workload runs on the netlists, and power at TT in r1.
idle-ratio: $(OWN_INPUTS)
	FLOW_HOME=$(FLOW_HOME) scripts/idle_ratio.sh --top-netlist $(OWN_TOP_NETLIST) --link-netlist $(OWN_LINK_NETLIST) \
	  --top-spef $(OWN_TOP_SPEF) --link-spef $(OWN_LINK_SPEF) --out $(OWN_DIR)/idle_ratio --build $(OWN_DIR)/idle_ratio_build \
	  --threads $(OWN_SIM_THREADS)

idle-ratio-case: $(OWN_INPUTS)
	FLOW_HOME=$(FLOW_HOME) scripts/idle_ratio.sh --top-netlist $(OWN_TOP_NETLIST) --link-netlist $(OWN_LINK_NETLIST) \
	  --top-spef $(OWN_TOP_SPEF) --link-spef $(OWN_LINK_SPEF) --out $(OWN_DIR)/idle_ratio_case --build $(OWN_DIR)/idle_ratio_build \
	  --threads $(OWN_SIM_THREADS) \
	  --case tests/cases/idle_ratio_gates_open

# FLOORPLAN AND VT MIX
slvt: $(LINK)/$(OWN_STAGE).odb $(TOP)/$(OWN_STAGE).odb
	openroad -python -exit scripts/check_floorplan.py xch_link $(LINK)/$(OWN_STAGE).odb
	openroad -python -exit scripts/check_floorplan.py abaya_xch $(TOP)/$(OWN_STAGE).odb

slvt-case:
	@mkdir -p $(OWN)
	! openroad -python -exit scripts/check_floorplan.py xch_link tests/cases/slvt_share_bad/xch_link.def \
	  > $(OWN)/slvt_share_bad.log 2>&1
	grep -q "^FAIL slvt_share: " $(OWN)/slvt_share_bad.log
