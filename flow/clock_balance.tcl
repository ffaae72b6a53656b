set balance_buffer BUFx4_ASAP7_75t_SL
set balance_step_ps 14.0
set balance_tolerance_ps 25.0
set balance_percentile 0.9
# Names of the buffers that the balance adds, so that a later stage's own balance adds new names
if {![info exists ::balance_prefix]} {
  set ::balance_prefix clock_balance
}

source flow/clock_parasitics.tcl

proc finite_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || $arrival < -1e6 || $arrival > 1e6} {
    return ""
  }
  return $arrival
}

# Register clock pins grouped by clock and by the net that feeds them, with their arrivals
proc register_groups {excluded} {
  set groups [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    if {![get_property $pin is_register_clock]} {
      continue
    }
    set name [get_full_name $pin]
    set skip 0
    foreach pattern $excluded {
      if {[string match $pattern $name]} {
        set skip 1
      }
    }
    if {$skip} {
      continue
    }
    set arrival [finite_arrival $pin]
    set clocks [get_property $pin clocks]
    if {$arrival eq "" || [llength $clocks] != 1} {
      continue
    }
    set term [sta::sta_to_db_pin $pin]
    if {[[$term getNet] getFirstOutput] eq "NULL"} {
      continue
    }
    set key [list [get_full_name $clocks] [[$term getNet] getName]]
    dict lappend groups $key [list $term $arrival]
  }
  return $groups
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Registers that arrive early are moved behind a chain of buffers from their own net, so that every
# group of a clock reaches the given percentile of that clock's arrivals.
proc balance_clocks {clock_names excluded rounds} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::balance_buffer]
  set count 0
  set targets [dict create]
  for {set round 0} {$round < $rounds} {incr round} {
    clock_estimate
    set groups [register_groups $excluded]
    set inserted 0
    foreach clock_name $clock_names {
      set arrivals {}
      dict for {key members} $groups {
        if {[lindex $key 0] eq $clock_name} {
          foreach member $members {
            lappend arrivals [lindex $member 1]
          }
        }
      }
      if {[llength $arrivals] == 0} {
        continue
      }
      # The target is set once, since the inserted buffers load the tree and move every arrival.
      set sorted [lsort -real $arrivals]
      if {![dict exists $targets $clock_name]} {
        dict set targets $clock_name [lindex $sorted [expr {int($::balance_percentile * ([llength $sorted] - 1))}]]
      }
      set target [dict get $targets $clock_name]
      puts [format "balance %s round %d: %d registers, %.1f to %.1f ps, target %.1f ps" $clock_name $round \
        [llength $sorted] [lindex $sorted 0] [lindex $sorted end] $target]
      dict for {key members} $groups {
        if {[lindex $key 0] ne $clock_name} {
          continue
        }
        set group_arrivals {}
        foreach member $members {
          lappend group_arrivals [lindex $member 1]
        }
        set need [expr {$target - [mean $group_arrivals]}]
        if {$need < $::balance_tolerance_ps} {
          continue
        }
        set source_net [$block findNet [lindex $key 1]]
        set driver [[$source_net getFirstOutput] getInst]
        set location [$driver getLocation]
        # Each round takes about two thirds of the need, since a stage's delay varies with its place.
        set stages [expr {max(1, int(0.67 * $need / $::balance_step_ps))}]

        # Where a leaf buffer feeds only this group, the chain goes ahead of it and carries no load.
        # Else the chain takes the group's registers, and its last stage is the driver's own buffer cell.
        set leaf [expr {[string match BUF* [[$driver getMaster] getName]]
                        && [llength [$source_net getITerms]] == [llength $members] + 1}]
        if {$leaf} {
          set net [[$driver findITerm A] getNet]
        } else {
          set net $source_net
        }
        for {set stage 0} {$stage < $stages} {incr stage} {
          set cell $master
          if {!$leaf && $stage == $stages - 1 && [string match BUF* [[$driver getMaster] getName]]} {
            set cell [$driver getMaster]
          }
          set buffer [odb::dbInst_create $block $cell ${::balance_prefix}_$count]
          set next [odb::dbNet_create $block ${::balance_prefix}_net_$count]
          $next setSigType CLOCK
          [$buffer findITerm A] connect $net
          [$buffer findITerm Y] connect $next
          $buffer setLocation {*}$location
          $buffer setPlacementStatus PLACED
          set net $next
          incr count
        }
        if {$leaf} {
          set input [$driver findITerm A]
          $input disconnect
          $input connect $net
        } else {
          foreach member $members {
            set term [lindex $member 0]
            $term disconnect
            $term connect $net
          }
        }
        incr inserted
      }
    }
    puts "balance round $round: $inserted groups delayed, $count buffers in all"
    if {$inserted == 0} {
      break
    }
  }
  clock_estimate
  dict for {key members} [register_groups $excluded] {
    set group_arrivals {}
    foreach member $members {
      lappend group_arrivals [lindex $member 1]
    }
    lappend spread [list [mean $group_arrivals] [lindex $key 1] [llength $members]]
  }
  foreach group [lrange [lsort -real -index 0 $spread] 0 4] {
    puts [format "balance earliest group %.1f ps %s (%d)" {*}$group]
  }
  foreach group [lrange [lsort -real -decreasing -index 0 $spread] 0 4] {
    puts [format "balance latest group %.1f ps %s (%d)" {*}$group]
  }
}

# FAR SINKS
# The H-tree hands a register that placement left apart from the rest of its gate's registers to a
# branch buffer up to 100 um away (g_stream[4].u_stream.write_addr[6] had 155 ps of clock slew at TT
# and arrived 53 ps after its branch, once routed). A register farther than limit um from the other
# registers of its net moves to a branch of the same tree and depth within limit um of it, else gets a
# copy of its branch buffer beside it, fed from the same parent net so that it keeps its depth.
proc tree_origin {net} {
  set depth 0
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return [list [$inst getName] $depth]
    }
    set net [[$inst findITerm A] getNet]
    incr depth
  }
}

proc gather_far_sinks {limit} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set limit_dbu [expr {$limit * $micron}]
  set levels [dict create]
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set origin [tree_origin $net]
    if {$origin ne ""} {
      dict lappend levels $origin $net
    }
  }

  set far {}
  dict for {origin nets} $levels {
    foreach net $nets {
      set sinks {}
      foreach term [$net getITerms] {
        set master [[$term getInst] getMaster]
        if {[$term isInputSignal] && ![$master isBlock] && [[$term getMTerm] getName] eq "CLK"
            && ([string match *DFF* [$master getName]] || [string match SDF* [$master getName]])} {
          lappend sinks $term
        }
      }
      if {[llength $sinks] < 3} {
        continue
      }

      foreach term $sinks {
        lassign [[$term getInst] getLocation] x y
        set others_x 0.0
        set others_y 0.0
        foreach other $sinks {
          if {$other ne $term} {
            lassign [[$other getInst] getLocation] other_x other_y
            set others_x [expr {$others_x + $other_x}]
            set others_y [expr {$others_y + $other_y}]
          }
        }
        set count [expr {[llength $sinks] - 1}]
        set spread [expr {abs($x - $others_x / $count) + abs($y - $others_y / $count)}]
        if {$spread > $limit_dbu} {
          lappend far [list $term $net $nets $spread]
        }
      }
    }
  }

  set count 0
  foreach entry $far {
    lassign $entry term net nets spread
    lassign [[$term getInst] getLocation] x y
    set best ""
    set best_distance $limit_dbu
    foreach candidate $nets {
      lassign [[[$candidate getFirstOutput] getInst] getLocation] candidate_x candidate_y
      set distance [expr {abs($x - $candidate_x) + abs($y - $candidate_y)}]
      if {$distance <= $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
    set driver [[$net getFirstOutput] getInst]
    if {$best eq ""} {
      set best [odb::dbNet_create $block clock_far_net_$count]
      $best setSigType CLOCK
      set buffer [odb::dbInst_create $block [$driver getMaster] clock_far_$count]
      [$buffer findITerm A] connect [[$driver findITerm A] getNet]
      [$buffer findITerm Y] connect $best
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set best_distance 0
      incr count
    }
    if {$best ne $net} {
      $term disconnect
      $term connect $best
      puts [format "far sink %s: %.1f um from the registers of %s, now on %s at %.1f um" [[$term getInst] getName] \
        [expr {$spread / double($micron)}] [$net getName] [$best getName] [expr {$best_distance / double($micron)}]]
    }
  }
  puts "far sinks: [llength $far] registers moved, $count with a branch buffer of their own"
}

# Leaf buffers that the tree builder left far from their registers are moved to the registers'
# centre, with their dummy loads. Below the top's second-level clock gates it left 21 of 776 leaves
# more than 20 um away (clkbuf_2_3_0__31110_ 95 um), and the first ECO then had to move the slow ones
# on the routed tree, where the new wire was no longer balanced. A leaf drives only register clock
# pins and dummy loads. A parent driver whose leaf input then slews over the limit is upsized.
proc place_leaves_at_loads {limit slew_limit} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set limit_dbu [expr {$limit * $micron}]
  set moved {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]] || [$driver isFixed]} {
      continue
    }
    set registers {}
    set dummies {}
    set leaf 1
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        continue
      }
      set inst [$term getInst]
      set driven 0
      foreach inst_term [$inst getITerms] {
        if {[$inst_term isOutputSignal] && [$inst_term getNet] ne "NULL"} {
          set driven 1
        }
      }
      if {[[$inst getMaster] isBlock]} {
        set leaf 0
      } elseif {[[$term getMTerm] getName] eq "CLK" && [$inst getName] ne [$driver getName]
                && ![string match clkload* [$inst getName]]} {
        lappend registers $inst
      } elseif {!$driven} {
        lappend dummies $inst
      } else {
        set leaf 0
      }
    }
    if {!$leaf || [llength $registers] == 0} {
      continue
    }
    set sx 0
    set sy 0
    foreach inst $registers {
      set box [$inst getBBox]
      incr sx [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sy [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set cx [expr {$sx / [llength $registers]}]
    set cy [expr {$sy / [llength $registers]}]
    set box [$driver getBBox]
    set bx [expr {([$box xMin] + [$box xMax]) / 2}]
    set by [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance [expr {abs($cx - $bx) + abs($cy - $by)}]
    if {$distance <= $limit_dbu} {
      continue
    }
    set dx [expr {$cx - $bx}]
    set dy [expr {$cy - $by}]
    foreach inst [concat [list $driver] $dummies] {
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
      $inst setPlacementStatus PLACED
    }
    lappend moved $driver
    puts [format "tree: leaf %s (%d registers) moved %.1f um to their centre" [$driver getName] \
      [llength $registers] [expr {$distance / double($micron)}]]
  }
  puts "tree: [llength $moved] leaf buffers moved to their registers"
  if {[llength $moved] == 0} {
    return
  }

  estimate_parasitics -placement
  set strong [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
  foreach driver $moved {
    set pin [get_pins [$driver getName]/A]
    set slew [get_property $pin slew_max]
    if {$slew <= $slew_limit} {
      continue
    }
    set parent [[[$driver findITerm A] getNet] getFirstOutput]
    if {$parent eq "NULL"} {
      continue
    }
    set parent_inst [$parent getInst]
    set parent_master [[$parent_inst getMaster] getName]
    if {[string match BUF* $parent_master] && $parent_master ne [$strong getName]} {
      $parent_inst swapMaster $strong
      puts [format "tree: %s upsized from %s for the slew of %.1f ps at %s/A" [$parent_inst getName] \
        $parent_master $slew [$driver getName]]
    } else {
      puts [format "tree: slew %.1f ps at %s/A left, its driver %s is %s" $slew [$driver getName] \
        [$parent_inst getName] $parent_master]
    }
  }
}
