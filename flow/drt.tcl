source flow/platform.tcl

read_db $level_dir/5_1_grt.odb
set top_layer $::env(TOP_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# DETAILED ROUTE
# A level may bound the number of passes (DRT_END_ITER), so that a run ends with its remaining
# violations reported rather than not at all.
set end_iter [expr {[info exists ::env(DRT_END_ITER)] ? $::env(DRT_END_ITER) : 64}]
detailed_route -output_drc $level_dir/reports/route_drc.rpt \
  -droute_end_iter $end_iter -or_seed 1 -verbose 1

# ANTENNAS
# The kit's LEF has no antenna rules and no diode cell, so this only records that nothing is found.
check_antennas -report_file $level_dir/reports/antennas.txt

write_stage 5_2_route
