source flow/platform.tcl

read_db $level_dir/3_2_stitch.odb
read_libraries SS
read_constraints
set_parasitics
set_dont_use $dont_use_cells
global_connect

# PORT BUFFERS
# Every switching port gets its own buffer at the pin. The mode pins are held by case analysis, which
# buffer_ports skips, so they get theirs by hand.
buffer_ports -inputs -outputs
set block [ord::get_db_block]
foreach port {scan_en test_mode} {
  set net [[$block findBTerm $port] getNet]
  insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_L \
    -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}

# REPAIR
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 5 [get_lib_pins TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 5 [get_lib_pins TIEHIx1_ASAP7_75t_L/H]

# LEGALIZE
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
set reports $level_dir/reports
file mkdir $reports
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical_$::env(FLOW_MODE).txt

write_stage 3_place
