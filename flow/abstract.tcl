source flow/platform.tcl

set source $::env(VIEW_SOURCE)
read_db $level_dir/$source.odb
set views $::env(VIEW_DIR)
file mkdir $views

# LEF
if {![info exists ::env(VIEW_CORNER)] || $::env(VIEW_CORNER) eq ""} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef.tmp
  file rename -force $views/$design.lef.tmp $views/$design.lef
  exit
}

# TIMING VIEW
# One corner a session: with several loaded, every view would take the slow corner's clock-to-output.
# The constraints leave out the input drivers, which the top times as its own cells.
set corner $::env(VIEW_CORNER)
set mode $::env(FLOW_MODE)
read_libraries $corner
set ::env(XCH_VIEWS) 1
read_constraints
set_parasitics
set_dont_use $dont_use_cells

# A placed database has no clock tree, and the model would take the unbuffered clock nets' delay as
# the tree's. A tree is built in this session alone, so that the view's insertion delay is an estimate
# of the real one. The rate muxes' cells are released for it, since their inputs need buffers.
if {[string match 3_* $source]} {
  unset_dont_touch [get_cells -quiet *.u_nand_*]
  clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -sink_clustering_enable
}
set_propagated_clock [all_clocks]
if {$source eq "6_final"} {
  read_spef $level_dir/6_final.spef
} else {
  estimate_parasitics -placement
}

set name ${design}_${corner}_$mode
write_timing_model -library_name $name -cell_name $design $views/$name.lib.tmp
file rename -force $views/$name.lib.tmp $views/$name.lib
