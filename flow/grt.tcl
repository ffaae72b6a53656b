source flow/platform.tcl

# The clock tree database, or the one that the clock balance on global route wrote (GRT_SOURCE)
set grt_source [expr {[info exists ::env(GRT_SOURCE)] ? $::env(GRT_SOURCE) : "4_cts"}]
read_db $level_dir/$grt_source.odb
read_libraries {SS FF}
set ::clock_tree_built 1
read_constraints
unset_case_analysis [get_ports scan_en]
set_parasitics
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]

# LEGALIZATION
# A level may pad the masters that PLACE_PADDING names by one site on each side in every legalization,
# for pin access on M2 (the top's write crossbar gates), and widen how far a cell may move
# (PLACE_MAX_DISPLACEMENT, x and y in um): the top's strips beside the partitions are blocked, and a
# buffer that repair puts over a partition or in a strip is up to 45 um from a legal row.
if {[info exists ::env(PLACE_PADDING)]} {
  set_placement_padding -masters $::env(PLACE_PADDING) -left 1 -right 1
}
set legalize_args {}
if {[info exists ::env(PLACE_MAX_DISPLACEMENT)]} {
  set legalize_args [list -max_displacement $::env(PLACE_MAX_DISPLACEMENT)]
}

# LAYERS
set top_layer $::env(TOP_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
# The partition's data runs from the PHY pins on one edge to the core pins on the other, so the vertical
# layers carry about twice the horizontal demand. They keep less margin for the detailed router.
set_global_routing_layer_adjustment M2-$top_layer 0.25
set_global_routing_layer_adjustment M3 0.10
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.10
# A level may give its own adjustments after these, as layer and value pairs. Over the top's banks M6 is
# the only horizontal layer and has no pins to reach, so the top keeps less margin on it.
if {[info exists ::env(GRT_ADJUST)]} {
  foreach {layer value} $::env(GRT_ADJUST) {
    set_global_routing_layer_adjustment $layer $value
  }
}

# CLOCK NET RULES
# The tree builder gives clock nets double spacing. Global routing then drops the rule net by net while
# congested and reruns its overflow passes after each, which did not end. Clock nets keep default rules.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# GLOBAL ROUTE
file mkdir $level_dir/reports
pin_access
# FastRoute's overflow passes did not finish on the partition in 45 minutes. A bounded number is run, the
# remaining overflow is reported, and the detailed router takes it.
global_route -congestion_report_file $level_dir/reports/congestion.rpt -congestion_iterations 10 -allow_congestion -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# CLOCK BALANCE ON GLOBAL ROUTE
# The tree stage balances the top's core clock on placement parasitics, and routing then adds 80 to
# 90 ps to the groups behind the gate tree leaves that cross the west bank rows, against 27 to 36 ps
# elsewhere (their routed capacitance is 1.5 to 2.2 times the estimate). With GRT_CLOCK_BALANCE this
# script is a stage of its own (4_2_balance) that balances again on global route parasitics, before
# any repair: the early groups are delayed to the clock's late end, each partition's core_clk pin is
# moved to the new register mean less the partition's own insertion, and its scan_clk pin follows its
# core_clk pin in shift. The global route stage then starts from its database in a session of its own,
# since the incremental routes of the balance leave the parasitics estimator in a state that the
# repair commands refuse (EST-0104).
if {[info exists ::env(GRT_CLOCK_BALANCE)] && $::env(GRT_CLOCK_BALANCE) ne ""} {
  set ::clock_parasitics global_routing
  set ::balance_prefix clock_balance_grt
  set ::trim_prefix clock_trim_grt
  source flow/clock_balance.tcl
  source flow/macro_clock.tcl
  set block [ord::get_db_block]
  balance_clocks {core_clk} {} 4
  # The registers' mean after the balance, as the tree stage measured it for the partitions' taps
  clock_estimate
  set arrivals {}
  dict for {key members} [register_groups {}] {
    if {[lindex $key 0] eq "core_clk"} {
      foreach member $members {
        lappend arrivals [lindex $member 1]
      }
    }
  }
  set register_mean [mean $arrivals]
  set ::macro_clock_targets {}
  # Each macro clock pin's target: an SRAM's the same lead ahead of the registers (sram_lead_ps), which
  # the trim below leaves to the tree stage's tap, and a partition's its own insertion.
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    foreach term [$inst getITerms] {
      set pin_name [[$term getMTerm] getName]
      if {$pin_name ni {clk rclk wclk core_clk}} {
        continue
      }
      if {[$term getNet] eq "NULL"} {
        error "grt: [$inst getName]/$pin_name has no clock net"
      }
      set driver [[[$term getNet] getFirstOutput] getInst]
      if {![string match BUF* [[$driver getMaster] getName]]} {
        error "grt: [$inst getName]/$pin_name is driven by [$driver getName], not a tap buffer"
      }
      if {[string match fake* [$master getName]]} {
        set target [expr {$register_mean - $::sram_lead_ps}]
      } else {
        set target [expr {$register_mean - [block_insertion [$master getName] $pin_name]}]
      }
      lappend ::macro_clock_targets [list [$inst getName] $pin_name $register_mean $target 0.0 [$driver getName]]
      puts [format "grt clock: %s %s target %.1f ps (registers %.1f ps), tap %s" [$inst getName] $pin_name $target \
        $register_mean [$driver getName]]
    }
  }
  # The SRAMs keep their taps from the tree stage: retrimming them too moved one group 47 ps past the
  # target in the trial of runs/top_route_08.rst (78.7 ps of skew, against 53.6 with the partitions alone).
  trim_block_clocks 3 0
  clock_route_close
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  write_stage 4_2_balance
  exit
}

# REPAIR
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement {*}$legalize_args
global_route -end_incremental -allow_congestion -congestion_report_file $level_dir/reports/congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 -repair_tns 100
# Hold repair may use the kit's delay cells, which the general list bars with every other xp cell.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 5 -allow_setup_violations -max_buffer_percent 40
set_dont_use $dont_use_cells
global_route -start_incremental
detailed_placement {*}$legalize_args
global_route -end_incremental -allow_congestion -congestion_report_file $level_dir/reports/congestion_repair_timing.rpt

check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area

write_guides $level_dir/route.guide
write_stage 5_1_grt
