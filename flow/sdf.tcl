source flow/platform.tcl

read_db $level_dir/6_final.odb
set corner $::env(SDF_CORNER)
read_libraries $corner
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $level_dir/6_final.spef

write_sdf -corner default -divider / $level_dir/6_final_$corner.sdf.tmp
file rename -force $level_dir/6_final_$corner.sdf.tmp $level_dir/6_final_$corner.sdf
