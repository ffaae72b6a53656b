source flow/platform.tcl

read_db $level_dir/3_2_stitch.odb
read_libraries SS
read_constraints
# scan_en stays free in the flow, so that repair builds its tree and sees the shift paths. test_mode
# keeps its value, or scan_clk would reach every flop through the clock muxes beside the mode's clocks.
unset_case_analysis [get_ports scan_en]
set_parasitics
set_dont_use $dont_use_cells
global_connect

# PORT BUFFERS
buffer_ports -inputs -outputs

# REPAIR
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_tie_fanout -separation 5 [get_lib_pins TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 5 [get_lib_pins TIEHIx1_ASAP7_75t_L/H]

# LEGALIZE
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1

write_stage 3_place
