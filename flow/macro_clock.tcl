source flow/clock_parasitics.tcl
set sram_lead_ps 50.0
set tap_buffer BUFx12f_ASAP7_75t_SL
set tap_delay_ps 42.0
set tap_window_ps 40.0

# Insertion delay of a hardened block's clock pin at the slow corner: the midpoint of its view's
# min_clock_tree_path (earliest register) and max_clock_tree_path (latest register), each the mean of
# its rises. The view gives no mean, and the midpoint stands for the registers' mean. Taking the max
# alone, as the flow did up to the clean rebuild rel-bbe47a8, aligned each partition's latest register
# with the top's register mean, and left the partitions' registers 26 to 38 ps ahead of the top's at
# SS (runs/top_route_14.rst).
proc block_insertion {master pin_name} {
  foreach lib [split $::env(MACRO_LIBS)] {
    set path [string map {CORNER SS} $lib]
    if {![string match "*/${master}_*" $path]} {
      continue
    }
    set text [read [set channel [open $path]]]
    close $channel
    set start [string first "pin(\"$pin_name\")" $text]
    if {$start < 0} {
      set start [string first "pin($pin_name)" $text]
    }
    if {$start < 0} {
      error "no pin $pin_name of $master in $path"
    }
    set end [string first "pin(" $text [expr {$start + 5}]]
    set section [string range $text $start $end]
    set ends {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
      set values {}
      set pattern [string map [list KIND $kind] {KIND;\s*cell_rise\s*\([^)]*\)\s*\{\s*values\("([-0-9.]+)"\)}]
      foreach {match value} [regexp -all -inline $pattern $section] {
        lappend values $value
      }
      if {[llength $values] == 0} {
        error "no $kind for $master/$pin_name in $path"
      }
      lappend ends [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    }
    return [expr {([lindex $ends 0] + [lindex $ends 1]) / 2.0}]
  }
  error "no view of $master in MACRO_LIBS"
}

# Buffers of the tree below a net, with the arrival at each output, and the mean arrival at the
# registers that the tree reaches through buffers and clock gates. A tap point lies ahead of every
# clock gate, so that the macro keeps the gating of the net that it was taken from.
proc tree_points {net} {
  set points [list [list $net [tree_arrival [driver_pin $net]]]]
  set register_sum 0.0
  set registers 0
  set queue [list [list $net 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry current gated
    foreach term [$current getITerms] {
      if {[$term isOutputSignal]} {
        continue
      }
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match ICG* $master]} {
        set behind_gate [expr {$gated || [string match ICG* $master]}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] $behind_gate]
            if {!$behind_gate} {
              lappend points [list [$output getNet] [tree_arrival [$inst getName]/[[$output getMTerm] getName]]]
            }
          }
        }
      } elseif {[get_property [get_pins [$inst getName]/[[$term getMTerm] getName]] is_register_clock]} {
        # Registers that the mode's clock does not reach have no arrival
        set arrival [tree_arrival [$inst getName]/[[$term getMTerm] getName]]
        if {[string is double -strict $arrival] && $arrival > -1e6 && $arrival < 1e6} {
          set register_sum [expr {$register_sum + $arrival}]
          incr registers
        }
      }
    }
  }
  return [list $points [expr {$registers > 0 ? $register_sum / $registers : 0.0}] $registers]
}

proc driver_pin {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [[$term getInst] getName]/[[$term getMTerm] getName]
    }
  }
  error "net [$net getName] has no driver"
}

proc tree_arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

proc connect_macro_clocks {macro_pins} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set ::macro_clock_targets {}
  set count 0
  foreach entry $macro_pins {
    lassign $entry inst pin_name net_name
    set master [[$inst getMaster] getName]
    set net [$block findNet $net_name]
    lassign [tree_points $net] points register_mean registers
    if {[string match fake* $master]} {
      set target [expr {$register_mean - $::sram_lead_ps}]
    } else {
      set target [expr {$register_mean - [block_insertion $master $pin_name]}]
    }

    # The tree point nearest the pin among those that arrive within the window ahead of the target,
    # else the latest one ahead of it
    set pin_box [[$inst findITerm $pin_name] getBBox]
    set best [lindex $points 0]
    set best_distance -1
    foreach point $points {
      set arrival [lindex $point 1]
      if {$arrival + $::tap_delay_ps > $target} {
        continue
      }
      if {$arrival + $::tap_delay_ps >= $target - $::tap_window_ps} {
        set point_driver [[[lindex $point 0] getFirstOutput] getInst]
        set distance [expr {abs([lindex [$point_driver getLocation] 0] - [$pin_box xMin]) + abs([lindex [$point_driver getLocation] 1] - [$pin_box yMin])}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $point
          set best_distance $distance
        }
      } elseif {$best_distance < 0 && $arrival > [lindex $best 1]} {
        set best $point
      }
    }

    # The tap buffer stands beside the point's driver and drives the wire to the pin
    set driver [[[lindex $best 0] getFirstOutput] getInst]
    set buffer [odb::dbInst_create $block [$db findMaster $::tap_buffer] clock_tap_$count]
    set tap_net [odb::dbNet_create $block clock_tap_net_$count]
    $tap_net setSigType CLOCK
    [$buffer findITerm A] connect [lindex $best 0]
    [$buffer findITerm Y] connect $tap_net
    [$inst findITerm $pin_name] connect $tap_net
    $buffer setLocation {*}[$driver getLocation]
    $buffer setPlacementStatus PLACED
    lappend ::macro_clock_targets [list [$inst getName] $pin_name $register_mean $target [lindex $best 1] [$buffer getName]]
    incr count
  }
}

# The tap's wire to a partition pin can be tens of um long, so the pin's arrival misses its target by
# up to 80 ps. A pin that arrives early gets delay stages ahead of its load, and one that arrives late
# loses stages or, with none left, moves one level up the tree. Each stage adds about 20 ps at SS.
set trim_buffer BUFx4_ASAP7_75t_SL
set trim_step_ps 20.0
set trim_count 0
if {![info exists ::trim_prefix]} {
  set ::trim_prefix clock_trim
}

# Moves the arrival at a clock load by about need ps, over the chain of stages already ahead of it, and
# returns the chain.
proc retime_load {load chain need location} {
  set block [ord::get_db_block]
  if {abs($need) < 0.5 * $::trim_step_ps} {
    return $chain
  }
  set stages [expr {max(1, int(round(0.7 * abs($need) / $::trim_step_ps)))}]
  set net [$load getNet]
  if {$need > 0} {
    set master [[ord::get_db] findMaster $::trim_buffer]
    for {set stage 0} {$stage < $stages} {incr stage} {
      set buffer [odb::dbInst_create $block $master ${::trim_prefix}_$::trim_count]
      set next [odb::dbNet_create $block ${::trim_prefix}_net_$::trim_count]
      $next setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $next
      $buffer setLocation {*}$location
      $buffer setPlacementStatus PLACED
      lappend chain [$buffer getName]
      set net $next
      incr ::trim_count
    }
  } elseif {[llength $chain] > 0} {
    set stages [expr {min($stages, [llength $chain])}]
    foreach name [lreverse [lrange $chain end-[expr {$stages - 1}] end]] {
      set buffer [$block findInst $name]
      set output [[$buffer findITerm Y] getNet]
      set net [[$buffer findITerm A] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
    }
    set chain [lrange $chain 0 end-$stages]
  } else {
    # Up the tree to the first buffer output that arrives early enough
    set goal [expr {[net_arrival $net] + $need}]
    set start $net
    while {1} {
      set driver [[$net getFirstOutput] getInst]
      if {![string match BUF* [[$driver getMaster] getName]]} {
        break
      }
      set net [[$driver findITerm A] getNet]
      if {[net_arrival $net] <= $goal} {
        break
      }
    }
    if {$net eq $start} {
      return $chain
    }
  }
  $load disconnect
  $load connect $net
  return $chain
}

proc net_arrival {net} {
  set driver [$net getFirstOutput]
  return [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
}

# SRAMs are left out unless include_srams is set: the tree stage puts their taps within a window of
# their targets, and only the balance on global route trims them.
proc trim_block_clocks {rounds {include_srams 0}} {
  set block [ord::get_db_block]
  set chains [dict create]
  for {set round 0} {$round <= $rounds} {incr round} {
    clock_estimate
    foreach entry $::macro_clock_targets {
      lassign $entry inst_name pin_name register_mean target tap buffer_name
      set inst [$block findInst $inst_name]
      if {!$include_srams && [string match fake* [[$inst getMaster] getName]]} {
        continue
      }
      set need [expr {$target - [get_property [get_pins "$inst_name/$pin_name"] arrival_max_rise]}]
      puts [format "trim %s round %d: %.1f ps early" $inst_name $round $need]
      if {$round == $rounds} {
        continue
      }
      # Each pin keeps its own chain: an SRAM's two clock pins have a tap each.
      set buffer [$block findInst $buffer_name]
      set key $inst_name/$pin_name
      set chain [expr {[dict exists $chains $key] ? [dict get $chains $key] : {}}]
      dict set chains $key [retime_load [$buffer findITerm A] $chain $need [$buffer getLocation]]
    }
  }
  puts "trim: $::trim_count stages ahead of partition taps"
  align_shift_clocks $rounds
}

# SHIFT CLOCK
# In shift both clock pins of a partition carry scan_clk, its core_clk pin through the top's test mux and
# tree, and the partition's own timing counts on the two arriving together. The tree builder balances
# scan_clk's branch into the test mux against the partitions' scan_clk pins with a chain of delay buffers,
# which puts the core side several hundred ps late in shift. That chain is taken out, and each partition's
# scan_clk pin is delayed instead to its core_clk pin's arrival in shift.
proc align_shift_clocks {rounds} {
  set block [ord::get_db_block]
  set removed 0
  set kept 0
  foreach inst [$block getInsts] {
    if {![string match delaybuf_*_scan_clk [$inst getName]]} {
      continue
    }
    # The builder names the core tree behind the test mux after scan_clk too. Its two delay buffers
    # there, one ahead of each half of the clk_gated gate tree, were measured by the balance step and
    # are kept. Only the chains that reach back to the scan_clk port through buffers alone are taken out.
    set net [[$inst findITerm A] getNet]
    while {[$net getFirstOutput] ne "NULL" && [string match BUF* [[[[$net getFirstOutput] getInst] getMaster] getName]]} {
      set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
    }
    if {[$net getFirstOutput] ne "NULL"} {
      incr kept
      continue
    }
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    foreach term [$output_net getITerms] {
      if {[$term getInst] ne $inst} {
        $term disconnect
        $term connect $input_net
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    incr removed
  }
  puts "shift clock: $removed delay buffers taken off scan_clk, $kept kept in the core tree"

  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst findITerm scan_clk] ne "NULL" && [$inst findITerm core_clk] ne "NULL"} {
      lappend partitions $inst
    }
  }
  set first $::trim_count
  set chains [dict create]
  set_case_analysis 1 [get_ports test_mode]
  for {set round 0} {$round <= $rounds} {incr round} {
    clock_estimate
    foreach inst $partitions {
      set name [$inst getName]
      set core_arrival [get_property [get_pins $name/core_clk] arrival_max_rise]
      set scan_arrival [get_property [get_pins $name/scan_clk] arrival_max_rise]
      foreach arrival [list $core_arrival $scan_arrival] pin_name {core_clk scan_clk} {
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
          set net [[$inst findITerm $pin_name] getNet]
          set driver [expr {$net eq "NULL" ? "none" : [[[$net getFirstOutput] getInst] getName]}]
          error "shift clock: no scan_clk arrival ($arrival) at $name/$pin_name, driven by $driver"
        }
      }
      puts [format "shift clock %s round %d: core_clk pin %.1f ps, scan_clk pin %.1f ps" $name $round $core_arrival $scan_arrival]
      if {$round == $rounds} {
        continue
      }
      set pin [$inst findITerm scan_clk]
      set box [$pin getBBox]
      set chain [expr {[dict exists $chains $name] ? [dict get $chains $name] : {}}]
      dict set chains $name [retime_load $pin $chain [expr {$core_arrival - $scan_arrival}] [list [$box xMin] [$box yMin]]]
    }
  }
  set_case_analysis 0 [get_ports test_mode]
  set count [expr {$::trim_count - $first}]
  puts "shift clock: $count stages ahead of partition scan_clk pins"
}

# Each macro clock pin's arrival once the taps are placed, against its target
proc report_macro_clocks {} {
  set report [open $::level_dir/reports/macro_clocks.txt w]
  puts $report [format "%-44s %-8s %12s %10s %10s %10s" instance pin registers_ps target_ps tap_ps pin_ps]
  foreach entry $::macro_clock_targets {
    lassign $entry inst_name pin_name register_mean target tap buffer_name
    set arrival [get_property [get_pins "$inst_name/$pin_name"] arrival_max_rise]
    puts $report [format "%-44s %-8s %12.1f %10.1f %10.1f %10.1f" $inst_name $pin_name $register_mean $target $tap $arrival]
  }
  close $report
}

# PHY INPUTS
# The PHY input budgets count from the mean register clock, and the registers that these ports feed lie
# inside the partitions. The top sees only the partitions' pins, times such an input against the port
# clock, and would delay the net by the partition's internal insertion (about 290 ps at SS), which the
# flat timing then reads as a setup miss. Nets from an input port through its port buffer to partition
# pins alone are therefore kept out of repair.
proc keep_block_inputs {} {
  set kept 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match *_rx_lane_* [$bterm getName]] || [$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
      continue
    }
    set path [list [$bterm getNet]]
    set net [$bterm getNet]
    set block_pins 0
    set other 0
    while {1} {
      set next ""
      foreach term [$net getITerms] {
        set inst [$term getInst]
        set master [$inst getMaster]
        if {[$term isOutputSignal]} {
          continue
        } elseif {[$master isBlock]} {
          incr block_pins
        } elseif {[string match BUF* [$master getName]] && [llength [$net getITerms]] == 1 && $next eq ""} {
          set next [[$inst findITerm Y] getNet]
        } else {
          incr other
        }
      }
      if {$next eq "" || $next eq "NULL"} {
        break
      }
      lappend path $next
      set net $next
    }
    if {$block_pins > 0 && $other == 0} {
      foreach net $path {
        $net setDoNotTouch 1
      }
      incr kept
    }
  }
  puts "PHY inputs: $kept ports to partition pins kept out of repair"
}

keep_block_inputs
