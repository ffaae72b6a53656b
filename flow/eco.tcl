source flow/platform.tcl

read_db $level_dir/$::env(ECO_SOURCE).odb
set corners $::env(ECO_CORNERS)
read_libraries $corners
set_parasitics
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# PARASITICS
# Those of the routed wires, extracted in a session of their own, for each corner.
set spef $level_dir/$::env(ECO_SOURCE).spef
if {[llength $corners] > 1} {
  foreach corner $corners {
    read_spef -corner [string tolower $corner] $spef
  }
} else {
  read_spef $spef
}
# The constraints come after the parasitics, as at sign-off, since the port delays count from the
# registers' mean clock arrival as the extracted wires give it. Read before them, the scan inputs'
# hold came out 16 ps better than sign-off's.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Each net's pins before the repair, to find the nets that it changes
proc net_pins {net} {
  set pins {}
  foreach term [$net getITerms] {
    lappend pins "[[$term getInst] getName]/[[$term getMTerm] getName]"
  }
  return [lsort $pins]
}
set before [dict create]
foreach net [$block getNets] {
  dict set before [$net getName] [net_pins $net]
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# HOLD
# Only delay cells and buffers are added, and only new cells are placed.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 5
set_dont_use $dont_use_cells
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTING
# The wires of every net whose pins the repair changed are taken off, and the router routes them again.
set changed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed
  }
}
puts "eco: $changed nets to route again"
global_route -end_incremental -allow_congestion
set top_layer $::env(TOP_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
detailed_route -output_drc $level_dir/reports/$::env(ECO_STAGE)_drc.rpt -droute_end_iter 64 -or_seed 1 -verbose 1
global_connect

write_stage $::env(ECO_STAGE)
