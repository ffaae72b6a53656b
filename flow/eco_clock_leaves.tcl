# CLOCK LEAVES FAR FROM THEIR REGISTERS (sourced by flow/eco.tcl before the hold repair, first in
# ECO_BEFORE_HOLD, in the top's first ECO)
# The tree builder put some leaf buffers tens of um from the registers that they drive: all four leaf
# buffers of the APB clock gate's net _31110_ sit beside the gate at x 188.8 um, and
# clkbuf_2_3_0__31110_ drives 15 registers over 38 x 96 um from 87 um away from their centre. Sign-off
# read 35 register clock pins over the 60 ps slew limit at TT on three such leaves (top-ecofix-01).
# A leaf whose slowest load pin is over ECO_CLOCK_SLEW (ps, at the slowest corner of this session,
# where slew is never lower than at TT) gets a buffer at the centre of its loads; where they span
# more than ECO_CLOCK_SPAN um (half perimeter), its loads are split in two along the longer side, at
# the widest gap between neighbours on that side, and the second group gets a copy of the buffer at
# its own centre, on the same parent net. A leaf's loads are pins named CLK (registers, lockup
# latches) and the tree builder's dummy loads (clkload*, whose output drives no net); a net that also
# drives a buffer, a gate or a macro is a branch of the tree, not a leaf, and is left alone. The leaf
# clknet_2_3_0__31110_ on rel-397700c drove nine APB registers at y 174 to 189 um, the scan lockup latch
# scan_lockup_0 at y 91 um and clkload788 beside its buffer at y 114 um, and was passed over while the
# step took only leaves whose loads were all pins named CLK: sign-off read 20 clock pins over 60 ps
# at TT there (101.0 ps). Halves would have put the latch, the dummy load and three registers on one
# buffer across 83 um; the widest gap (60 um) separates the first two from the registers. A leaf
# that drives a macro is left to the macro tree (flow/macro_clock.tcl).
# The arrivals then move, and this session holds the old extracted wires of the parent nets, which the
# moves and copies lengthen: run in the last ECO, the copy of clkbuf_leaf_10_clk_gated added 55 ps at FF
# to the parent net's wire to clkbuf_leaf_1_clk_gated, and 62 hold paths missed at SS after that ECO's
# hold repair (runs/top_route_10.rst); run after that repair, 38 paths from
# g_stream[1].u_stream.mask_next to mask_word missed at FF (runs/top_route_09.rst). So it runs in the
# first ECO, and the shift ECO and the last ECO repair hold on the extracted wires that it gives.
# Moved cells are placed here and legalized with the repairs' new cells.
set clock_slew_limit $::env(ECO_CLOCK_SLEW)
set clock_span_limit [expr {round($::env(ECO_CLOCK_SPAN) * [$block getDbUnitsPerMicron])}]
proc group_centre {terms} {
  set sx 0
  set sy 0
  foreach term $terms {
    set box [[$term getInst] getBBox]
    incr sx [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sy [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$sx / [llength $terms]}] [expr {$sy / [llength $terms]}]]
}
proc group_span {terms} {
  set xs {}
  set ys {}
  foreach term $terms {
    lassign [[$term getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [list [expr {[lindex $xs end] - [lindex $xs 0]}] [expr {[lindex $ys end] - [lindex $ys 0]}]]
}
proc place_at {inst centre} {
  set master [$inst getMaster]
  lassign $centre x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
}
# Whether a cell drives a net: a dummy load of the tree builder drives none
proc driven_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      return 1
    }
  }
  return 0
}
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set driver [[$net getFirstOutput] getInst]
  if {![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set sinks {}
  set worst 0.0
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      continue
    }
    if {[[[$term getInst] getMaster] isBlock]
        || ([[$term getMTerm] getName] ne "CLK" && [driven_net [$term getInst]])} {
      set sinks {}
      break
    }
    lappend sinks $term
    set slew [get_property [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]] slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  if {[llength $sinks] > 0 && $worst > $clock_slew_limit} {
    lappend leaves [list $net $driver $sinks $worst]
  }
}
puts "eco: [llength $leaves] clock leaves over $clock_slew_limit ps"
set split 0
foreach leaf $leaves {
  lassign $leaf net driver sinks worst
  lassign [group_span $sinks] span_x span_y
  set message [format "eco: clock leaf %s (%s, %d loads over %.1f x %.1f um, %.1f ps)" [$net getName] \
    [$driver getName] [llength $sinks] [expr {$span_x / 1000.0}] [expr {$span_y / 1000.0}] $worst]
  if {[llength $sinks] >= 2 && $span_x + $span_y > $clock_span_limit} {
    set axis [expr {$span_x >= $span_y ? 0 : 1}]
    set keyed {}
    foreach term $sinks {
      lappend keyed [list [lindex [[$term getInst] getLocation] $axis] $term]
    }
    set ordered {}
    set positions {}
    foreach pair [lsort -integer -index 0 $keyed] {
      lappend ordered [lindex $pair 1]
      lappend positions [lindex $pair 0]
    }
    # The split falls after the load with the widest gap to the next one
    set cut 1
    set widest -1
    for {set index 1} {$index < [llength $positions]} {incr index} {
      set gap [expr {[lindex $positions $index] - [lindex $positions [expr {$index - 1}]]}]
      if {$gap > $widest} {
        set widest $gap
        set cut $index
      }
    }
    set first [lrange $ordered 0 [expr {$cut - 1}]]
    set second [lrange $ordered $cut end]
    set input_net [[$driver findITerm A] getNet]
    set copy [odb::dbInst_create $block [$driver getMaster] clock_leaf_eco_$split]
    set copy_net [odb::dbNet_create $block clock_leaf_eco_net_$split]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect $input_net
    [$copy findITerm Y] connect $copy_net
    foreach term $second {
      $term disconnect
      $term connect $copy_net
    }
    place_at $driver [group_centre $first]
    place_at $copy [group_centre $second]
    incr split
    puts "$message: split [llength $first] + [llength $second], copy [$copy getName]"
  } else {
    place_at $driver [group_centre $sinks]
    puts "$message: buffer moved to their centre"
  }
}
