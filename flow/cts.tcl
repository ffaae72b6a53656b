source flow/platform.tcl

read_db $level_dir/3_place.odb
read_libraries SS
read_constraints
# scan_en stays free, so that hold repair sees the shift paths.
unset_case_analysis [get_ports scan_en]
set_parasitics
set_dont_use $dont_use_cells
set block [ord::get_db_block]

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

# MACRO CLOCK PINS
# The tree builder would put the SRAMs and the partitions on a macro tree of their own, balanced to
# nothing. Their clock pins are taken off before the tree and hung on it afterwards at the latency
# each needs.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  foreach term [$inst getITerms] {
    set pin_name [[$term getMTerm] getName]
    if {$pin_name in {clk rclk wclk core_clk}} {
      lappend macro_clock_pins [list $inst $pin_name [[$term getNet] getName]]
      $term disconnect
    }
  }
}

# TREE
# The rate muxes' matched cells are released for the tree builder, which buffers their inputs, and held again after it.
set rate_mux_cells [get_cells -quiet *.u_nand_*]
unset_dont_touch $rate_mux_cells
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -sink_clustering_enable -repair_clock_nets

# DRIVERS WITHOUT LOAD
# The tree builder gives a net's macro sinks a copy of its driver. With the macro clock pins taken off
# above, such a copy can be left driving nothing: at the top, a copy of the APB clock test mux's AO21
# came out with no load and its B input open, which sign-off's structure check fails. A branch buffer
# can be left so too (clkbuf_1_0_0_apb_clk at the top), and its net then has no parasitics. Copies and
# tree buffers that drive nothing are removed, and the stage stops on any cell input left open.
proc remove_drivers_without_load {} {
  set block [ord::get_db_block]
  set removed_names {}
  for {set removed 1} {$removed > 0} {} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![string match clone_* [$inst getName]] && ![string match clkbuf_* [$inst getName]]} {
        continue
      }
      set loads 0
      set outputs {}
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
          set net [$term getNet]
          lappend outputs $net
          incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
      }
      if {$loads == 0} {
        lappend removed_names [$inst getName]
        odb::dbInst_destroy $inst
        foreach net $outputs {
          odb::dbNet_destroy $net
        }
        incr removed
      }
    }
  }
  puts "tree: [llength $removed_names] drivers without load removed: $removed_names"
}
remove_drivers_without_load
set open_inputs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [$term getNet] eq "NULL"} {
      lappend open_inputs [$inst getName]/[[$term getMTerm] getName]
    }
  }
}
if {[llength $open_inputs] > 0} {
  error "tree: [llength $open_inputs] cell inputs left open: [lrange $open_inputs 0 19]"
}

# RATE MUXES
# The tree builder moves each mux's output NAND to its domain's root and leaves the input NANDs at the
# pins, with a weak cell driving the wire between. The input NANDs follow the output one, and every
# stage is upsized, the three inputs alike so that the rate paths stay matched.
set db [ord::get_db]
set muxes {}
set channel [open $level_dir/instances.txt]
while {[gets $channel line] >= 0} {
  lassign $line path type
  if {$type eq "xch_clk_gfmux"} {
    lappend muxes $path
  }
}
close $channel
foreach mux $muxes {
  set output [$block findInst $mux.u_nand_out]
  set location [$output getLocation]
  $output swapMaster [$db findMaster NAND3x2_ASAP7_75t_L]
  foreach input {r1 r2 scan} {
    set inst [$block findInst $mux.u_nand_$input]
    $inst swapMaster [$db findMaster NAND2x2_ASAP7_75t_L]
    $inst setLocation {*}$location
  }
}

# RATE MUX SELECT FLOPS
# The tree builder balances each PHY clock's select flops against the whole tree behind the mux and
# puts up to 39 delay buffers ahead of them. Their falling edge then came about 400 ps late at SS,
# the select changed just after the next rising edge at the mux, and the netlist simulation saw
# 38.9 ps pulses at each switch. The delay buffers between the pins and those flops are taken out.
set removed 0
foreach mux $muxes {
  foreach inst [$block getInsts] {
    if {![string match $mux.* [$inst getName]] || ![string match DFF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    for {set step 0} {$step < 200} {incr step} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
        break
      }
      set cell [$driver getInst]
      set input_net [[$cell findITerm A] getNet]
      if {[string match delaybuf_* [$cell getName]]} {
        foreach term [$net getITerms] {
          if {[$term getInst] ne $cell} {
            $term disconnect
            $term connect $input_net
          }
        }
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $net
        incr removed
      }
      set net $input_net
    }
  }
}
puts "rate muxes: $removed delay buffers taken off the select flops' clocks"

# CLOCK DRIVERS
# A clock gate or test mux that feeds a subtree stays where placement left it, and its weak output then
# drives the long wire to the subtree's root buffer. Each such cell is moved beside that buffer and upsized.
set upsized {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_L AO21x1_ASAP7_75t_R AO21x2_ASAP7_75t_L}
foreach root [$block getInsts] {
  if {![string match clkbuf_0_* [$root getName]]} {
    continue
  }
  set driver [[[$root findITerm A] getNet] getFirstOutput]
  if {$driver eq "NULL" || [string match *.u_nand_* [[$driver getInst] getName]]} {
    continue
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match BUF* $master] || [$inst isFixed]} {
    continue
  }
  if {[dict exists $upsized $master]} {
    $inst swapMaster [$db findMaster [dict get $upsized $master]]
  }
  $inst setLocation {*}[$root getLocation]
  puts "clock driver [$inst getName] ($master) moved to [$root getName]"
}

detailed_placement {*}$legalize_args
set_dont_touch $rate_mux_cells
set_propagated_clock [all_clocks]

# BALANCE
# The tree builder balances gated against free branches only coarsely. At the top the second level of
# clock gates leaves groups of registers well ahead of the rest, and in the partition the gated TX FIFO
# entries came out up to 44 ps ahead of its latest registers at SS on the clean rebuild rel-bbe47a8
# (27 ps before it). At both levels the early groups of core_clk are delayed to its late end; the top
# first gathers registers that placement left apart from their branch.
source flow/clock_balance.tcl
if {$design eq "abaya_xch"} {
  gather_far_sinks 30.0
  remove_drivers_without_load
  place_leaves_at_loads 20.0 60.0
} else {
  # The partition's tree spans about 50 ps on placement parasitics, so a group is delayed from 8 ps
  # ahead of the target on, one stage of about 14 ps at a time.
  set ::balance_tolerance_ps 8.0
  set ::balance_percentile 0.95
}
balance_clocks {core_clk} {} 4
estimate_parasitics -placement

# MACRO CLOCK TAPS
# Each macro clock pin is fed from the tree net whose slow-corner arrival is nearest its target: the
# SRAMs about 50 ps ahead of the registers, the partitions ahead by their own insertion delay.
if {[llength $macro_clock_pins] > 0} {
  source flow/macro_clock.tcl
  connect_macro_clocks $macro_clock_pins
  trim_block_clocks 3
  estimate_parasitics -placement
}

detailed_placement {*}$legalize_args
estimate_parasitics -placement
file mkdir $level_dir/reports
if {[llength $macro_clock_pins] > 0} {
  report_macro_clocks
}
report_clock_latency -include_internal_latency > $level_dir/reports/tree_latency.txt

write_stage 4_1_tree
