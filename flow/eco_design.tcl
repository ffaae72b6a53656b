# SLEW AND CAPACITANCE ON THE EXTRACTED WIRES (sourced by flow/eco.tcl before the hold repair, as
# ECO_BEFORE_HOLD, in the top's last ECO)
# After the r1 and shift ECOs, sign-off read 29 data pins over the 250 ps slew limit at SS on the top
# (top-ecofix-01): the AND3x2 _36105_ on 31 fF of a 46 um wire, HB1 delay cells of the shift ECO on
# long scan nets, and nets of the bank read multiplexers, which the earlier ECOs had timed on
# estimated wires or routed again. Here every net has its extracted wires: drivers are first sized for
# the constraints' limit (below), and repair_design without margins then changes only the nets still
# over a limit. Its limit is the cells' own 320 ps (the kit's Liberty),
# not the constraints' 250 ps, so pins between the two stay (16 at SS on the ECO test of
# runs/top_route_09.rst). A version that also put a buffer halfway along each long net over 250 ps and
# ran this repair with a 22% margin (to 249.6 ps) added about 300 buffers, most of them in the die's
# crowded middle band, and its route stopped at 367 violations, 108 of them shorts (runs/top_route_09.rst).
report_check_types -max_slew -max_capacitance -violators -digits 1

# DRIVERS SIZED FOR THE CONSTRAINTS' LIMIT, OR BUFFERS ON LONG NETS
# The pins that repair_design left between the two limits were, on rel-cfc6b12, 16 pins of four
# nets (runs/top_route_09.rst): place8717's BUFx2 on 131 um to six OA222 inputs (296 ps), place9824's
# BUFx3 to six AO inputs (257 ps), the scan flop g_stream[1].u_stream.mask_word[89] on two loads
# (262 ps), all met by a larger cell of the same kind and threshold voltage on the same wires (BUFx4,
# BUFx4 and SDFHx2 gave 234, 240 and 157 ps), and place6073's BUFx5 on 185 um to two loads (321 ps),
# which no BUF cell brings under 274 ps.
# A net whose driver is resized is routed again, and on rel-397700c the new routes came out 13 to 17%
# longer than the extracted wires that this session reads: place9872's net (20 loads, 130 to 155 um)
# read 236.7 ps here with its driver sized from BUFx6f to BUFx24, and 295.8 ps at sign-off;
# place6913's (12 loads, 149 to 168 um) 230.7 ps with BUFx10, and 274.7 ps. On such nets the wire,
# not the driver, sets the slew: the larger cell took 8% off it, where a gate sized from x1 to x2
# took 40 to 47% off. The ten nets that this step buffered on that run all met the limit at sign-off.
# So every net with a load pin over the limit less ECO_SLEW_MARGIN (ps), as this session reads it,
# first tries the smallest cell of its driver's kind and threshold voltage that brings its loads
# under that; the cell stays only if it does and takes at least a quarter off the worst slew.
# Otherwise the driver keeps its cell, and the net gets a buffer halfway between its driver and its
# far loads (those farther than half the farthest), which drives them. The resized and new cells
# are legalized and their nets routed again with the ECO's other changes. The limit is the
# constraints' set_max_transition (ECO_SLEW_LIMIT, read from them by the Makefile); the pins are
# read one by one, so that the constraints' limit itself is never changed here.
# A driver with an input on a clock net (a register, a lockup latch, a clock gate) keeps its cell,
# and its net is buffered: another master puts the clock pin elsewhere, so that the clock net is
# routed again here, after the tree's balance and the first ECO's clock leaf step, and no later step
# of the flow reads clock slew on the extracted wires again.
proc clocked_inst {inst} {
  foreach term [[sta::sta_to_db_inst $inst] getITerms] {
    set net [$term getNet]
    if {[$term isInputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}
proc worst_load_slew {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}
set slew_limit $::env(ECO_SLEW_LIMIT)
set slew_margin $::env(ECO_SLEW_MARGIN)
set slew_target [expr {$slew_limit - $slew_margin}]
# The net of each load pin over the target, with its one driver
proc slew_nets {target} {
  set nets [dict create]
  set read 0
  foreach pin [get_pins -hierarchical -quiet * -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      continue
    }
    incr read
    if {$slew <= $target} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] != 1} {
      continue
    }
    set name [get_full_name $net]
    if {[dict exists $nets $name]} {
      continue
    }
    set db_net [sta::sta_to_db_net $net]
    if {$db_net eq "NULL" || [$db_net isSpecial] || [$db_net isDoNotTouch] || [$db_net getSigType] eq "CLOCK"} {
      puts "eco: slew at [get_full_name $pin] left: its net is special, kept out of repair or a clock"
      dict set nets $name {}
      continue
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1 || [llength [get_ports -quiet -of_objects $net]] > 0} {
      puts "eco: slew at [get_full_name $pin] left: its net has no single cell driver"
      dict set nets $name {}
      continue
    }
    dict set nets $name [lindex $drivers 0]
  }
  if {$read == 0} {
    error "eco: no input pin has a slew to read"
  }
  puts "eco: [dict size $nets] nets with a load over $target ps among $read input pins"
  return [dict filter $nets value ?*]
}
set sized 0
set to_buffer {}
dict for {name driver} [slew_nets $slew_target] {
  set net [get_nets $name]
  set inst [get_cells -of_objects $driver]
  set master [get_property $inst ref_name]
  set slew_before [worst_load_slew $net]
  if {[[sta::sta_to_db_inst $inst] isDoNotTouch]} {
    puts "eco: net $name: driver [get_full_name $inst] is kept out of repair"
    continue
  }
  if {[clocked_inst $inst]} {
    puts [format "eco: net %s: driver %s (%s) is clocked and keeps its cell, %.1f ps" $name [get_full_name $inst] \
      $master $slew_before]
    lappend to_buffer $name
    continue
  }
  if {![regexp {^([A-Za-z0-9]+?)x(\d+)f?_ASAP7_75t_(R|L|SL)$} $master -> kind size vt]} {
    puts [format "eco: net %s: driver %s (%s) has no larger cell of its kind, %.1f ps" $name [get_full_name $inst] \
      $master $slew_before]
    lappend to_buffer $name
    continue
  }
  # Cells of the same kind and threshold voltage, of more area, smallest first; the kit's x1p and xp
  # cells stay out, as everywhere in the flow
  set candidates {}
  set area [get_property [lindex [get_lib_cells $master] 0] area]
  foreach cell [get_lib_cells ${kind}x*_ASAP7_75t_$vt] {
    set cell_name [get_name $cell]
    if {[string match *xp* $cell_name] || [string match *x1p* $cell_name]
        || ![regexp "^${kind}x\\d+f?_ASAP7_75t_$vt\$" $cell_name]} {
      continue
    }
    set cell_area [get_property $cell area]
    if {$cell_area > $area && [lsearch -index 1 $candidates $cell_name] < 0} {
      lappend candidates [list $cell_area $cell_name]
    }
  }
  set chosen $master
  set met 0
  foreach candidate [lsort -real -index 0 $candidates] {
    set chosen [lindex $candidate 1]
    replace_cell $inst [lindex [get_lib_cells $chosen] 0]
    if {[worst_load_slew $net] <= $slew_target} {
      set met 1
      break
    }
  }
  set slew_after [worst_load_slew $net]
  if {$met && $slew_after <= 0.75 * $slew_before} {
    incr sized
    puts [format "eco: net %s: driver %s %s -> %s, worst load %.1f -> %.1f ps" $name [get_full_name $inst] \
      $master $chosen $slew_before $slew_after]
    continue
  }
  if {$chosen ne $master} {
    replace_cell $inst [lindex [get_lib_cells $master] 0]
  }
  puts [format "eco: net %s: driver %s %s kept (%s gave %.1f of %.1f ps: the wire sets the slew), to be buffered" \
    $name [get_full_name $inst] $master $chosen $slew_after $slew_before]
  lappend to_buffer $name
}
puts "eco: $sized drivers sized for the slew limit"
proc pin_centre {pin} {
  set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set unit [$block getDbUnitsPerMicron]
set slew_buffers 0
foreach name $to_buffer {
  set net [get_nets $name]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  lassign [pin_centre $driver] dx dy
  set placed {}
  set far 0
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    lassign [pin_centre $pin] x y
    set distance [expr {abs($x - $dx) + abs($y - $dy)}]
    lappend placed [list $pin $x $y $distance]
    set far [expr {max($far, $distance)}]
  }
  set far_loads {}
  set sx 0
  set sy 0
  foreach entry $placed {
    lassign $entry pin x y distance
    if {$distance >= $far / 2} {
      lappend far_loads $pin
      incr sx $x
      incr sy $y
    }
  }
  set slew_before [worst_load_slew $net]
  set mx [expr {($dx + $sx / [llength $far_loads]) / 2.0 / $unit}]
  set my [expr {($dy + $sy / [llength $far_loads]) / 2.0 / $unit}]
  set vt [expr {[regexp {_ASAP7_75t_(R|L|SL)$} [get_property [get_cells -of_objects $driver] ref_name] -> vt] ? $vt : "L"}]
  insert_buffer -buffer_cell BUFx6f_ASAP7_75t_$vt -net $name -load_pins $far_loads -location [list $mx $my] \
    -buffer_name slew_eco_$slew_buffers -net_name slew_eco_net_$slew_buffers
  puts [format "eco: net %s: a buffer at %.1f %.1f um for %d of %d loads, the farthest %.1f um from the driver, worst load %.1f ps before" \
    $name $mx $my [llength $far_loads] [llength $placed] [expr {$far / double($unit)}] $slew_before]
  incr slew_buffers
}
puts "eco: $slew_buffers buffers on nets over $slew_target ps"

# The rest, capacitance and fanout included, by repair_design without margins. It runs after the sizing,
# since a net that it buffers is timed here on an estimated wire: on the ECO test of
# runs/top_route_10.rst, where it ran first, the net of _49117_/A2 read 294.5 ps before it and none
# after it in this session, and 303.4 ps at sign-off.
repair_design -slew_margin 0 -cap_margin 0
report_check_types -max_slew -max_capacitance -violators -digits 1

# LOCAL OUTPUTS AGAINST THE MEAN CLOCK OF BOTH LEVELS
# The local port's output budget counts from the core clock's mean arrival at the registers. The top's
# sign-off reads the partitions as views, so its mean takes the top's registers alone; flat timing
# takes the partitions' registers too, whose earlier arrival moved the reference by 12.8 ps on
# rel-cfc6b12, and read loc_tx_valid at -5.8 ps at SS where sign-off read it met. The setup repair of
# this session, which follows, sees the local outputs' budget ECO_OUTPUT_MARGIN ps tighter; the
# constraints' own budget is unchanged, and sign-off and flat timing judge it.
if {[info exists ::env(ECO_OUTPUT_MARGIN)]} {
  foreach name {core_clock local_budget local_outputs} {
    if {![info exists ::$name]} {
      error "eco: the constraints leave no $name to tighten the local outputs by"
    }
  }
  set_output_delay {*}$::core_clock -max [expr {$::local_budget + $::env(ECO_OUTPUT_MARGIN)}] $::local_outputs
  puts "eco: [llength $::local_outputs] local outputs $::env(ECO_OUTPUT_MARGIN) ps inside their budget of $::local_budget ps for the setup repair"
}
