# SCAN SHIFT
# Databases of the shift simulation at each level. The top's run reads the partition's
# netlist from the partition database.
SCAN_SHIFT_LINK_DB ?= $(LINK)/3_place.odb
SCAN_SHIFT_TOP_DB ?= $(TOP)/3_place.odb
SCAN_SHIFT_OUT := build/ownsims/scan_shift

.PHONY: scan-shift scan-shift-link scan-shift-top scan-shift-case

scan-shift: scan-shift-link scan-shift-top

scan-shift-link: $(SCAN_SHIFT_LINK_DB)
	FLOW_HOME=$(FLOW_HOME) scripts/run_scan_shift.sh --odb $(SCAN_SHIFT_LINK_DB) \
	  --out $(SCAN_SHIFT_OUT)/xch_link_$(basename $(notdir $(SCAN_SHIFT_LINK_DB)))

scan-shift-top: $(SCAN_SHIFT_TOP_DB) $(SCAN_SHIFT_LINK_DB)
	FLOW_HOME=$(FLOW_HOME) scripts/run_scan_shift.sh --odb $(SCAN_SHIFT_TOP_DB) --link-odb $(SCAN_SHIFT_LINK_DB) \
	  --out $(SCAN_SHIFT_OUT)/abaya_xch_$(basename $(notdir $(SCAN_SHIFT_TOP_DB)))

scan-shift-case: $(SCAN_SHIFT_LINK_DB)
	FLOW_HOME=$(FLOW_HOME) scripts/run_scan_shift.sh --odb $(SCAN_SHIFT_LINK_DB) \
	  --case tests/cases/scan_shift_swapped_scan_inputs --out $(SCAN_SHIFT_OUT)/case_swapped_scan_inputs
