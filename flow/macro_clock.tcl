set sram_lead_ps 50.0
set tap_buffer BUFx12f_ASAP7_75t_SL
set tap_delay_ps 42.0
set tap_window_ps 40.0

# Insertion delay of a hardened block's clock pin, the mean of the rises of its view's
# max_clock_tree_path at the slow corner.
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
    set end [string first "pin(" $text [expr {$start + 5}]]
    set section [string range $text $start $end]
    set values {}
    foreach {match value} [regexp -all -inline {max_clock_tree_path;\s*cell_rise\s*\([^)]*\)\s*\{\s*values\("([-0-9.]+)"\)} $section] {
      lappend values $value
    }
    if {[llength $values] == 0} {
      error "no max_clock_tree_path for $master/$pin_name in $path"
    }
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  }
  error "no view of $master in MACRO_LIBS"
}

# Buffers of the tree below a net, with the arrival at each output, and the mean arrival at the
# registers that the tree reaches through buffers and clock gates.
proc tree_points {net} {
  set points [list [list $net [tree_arrival [driver_pin $net]]]]
  set register_sum 0.0
  set registers 0
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    foreach term [$current getITerms] {
      if {[$term isOutputSignal]} {
        continue
      }
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match ICG* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
            if {[string match BUF* $master]} {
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
    lappend ::macro_clock_targets [list [$inst getName] $pin_name $register_mean $target [lindex $best 1]]
    incr count
  }
}

# Each macro clock pin's arrival once the taps are placed, against its target
proc report_macro_clocks {} {
  set report [open $::level_dir/reports/macro_clocks.txt w]
  puts $report [format "%-44s %-8s %12s %10s %10s %10s" instance pin registers_ps target_ps tap_ps pin_ps]
  foreach entry $::macro_clock_targets {
    lassign $entry inst_name pin_name register_mean target tap
    set arrival [get_property [get_pins "$inst_name/$pin_name"] arrival_max_rise]
    puts $report [format "%-44s %-8s %12.1f %10.1f %10.1f %10.1f" $inst_name $pin_name $register_mean $target $tap $arrival]
  }
  close $report
}
