# SLEW AND CAPACITANCE ON THE EXTRACTED WIRES (sourced by flow/eco.tcl before the hold repair, as
# ECO_BEFORE_HOLD, in the top's last ECO)
# After the r1 and shift ECOs, sign-off read 29 data pins over the 250 ps slew limit at SS on the top
# (top-ecofix-01): the AND3x2 _36105_ on 31 fF of a 46 um wire, HB1 delay cells of the shift ECO on
# long scan nets, and nets of the bank read multiplexers, which the earlier ECOs had timed on
# estimated wires or routed again.
#
# Long wires first. repair_design works to the cells' own limit (320 ps in the kit's Liberty) and not
# to the constraints' 250 ps, and the nets that it looks at get estimated wires in this session: on
# the ECO test of the routed top of commit d3c84f0 it reported none left while sign-off still read 16
# pins over 250 ps at SS, all on nets that it had left as they were (place6073's BUFx5 over 185 um of
# wire to two loads, 320 ps). So each net with a load pin over the limit on the extracted wires, as
# STA reads them before any repair here, gets a buffer halfway between its driver and the centre of
# its far loads (those farther from the driver than half the farthest), which then drives them.
set slew_report $level_dir/reports/$::env(ECO_STAGE)_slew.txt
report_check_types -max_slew -violators -digits 1 > $slew_report
set channel [open $slew_report]
set slew_text [read $channel]
close $channel
set slew_nets [dict create]
foreach line [split $slew_text \n] {
  if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  set pin [get_pins $pin_name]
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  if {$net eq "NULL" || [$net isSpecial] || [$net isDoNotTouch] || [$net getSigType] eq "CLOCK"} {
    puts "eco: slew at $pin_name left: its net is special, kept out of repair or a clock"
    continue
  }
  dict set slew_nets [get_full_name [get_nets -of_objects $pin]] 1
}
# A pin's place: its cell's centre, or the port's
proc pin_centre {pin} {
  if {[llength [get_ports -quiet [get_full_name $pin]]] == 1} {
    set box [[sta::sta_to_db_port $pin] getBBox]
  } else {
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set unit [$block getDbUnitsPerMicron]
set slew_buffers 0
foreach name [dict keys $slew_nets] {
  set sta_net [get_nets $name]
  set drivers {}
  set loads {}
  foreach pin [get_pins -of_objects $sta_net] {
    if {[get_property $pin direction] eq "output"} {
      lappend drivers $pin
    } else {
      lappend loads $pin
    }
  }
  foreach port [get_ports -quiet -of_objects $sta_net] {
    if {[get_property $port direction] eq "input"} {
      lappend drivers $port
    }
  }
  if {[llength $drivers] != 1 || [llength $loads] == 0} {
    puts "eco: net $name has [llength $drivers] drivers and [llength $loads] loads, left"
    continue
  }
  lassign [pin_centre [lindex $drivers 0]] dx dy
  set placed {}
  set far 0
  foreach pin $loads {
    lassign [pin_centre $pin] x y
    set distance [expr {abs($x - $dx) + abs($y - $dy)}]
    lappend placed [list $pin $x $y $distance]
    if {$distance > $far} {
      set far $distance
    }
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
  set mx [expr {($dx + $sx / [llength $far_loads]) / 2.0 / $unit}]
  set my [expr {($dy + $sy / [llength $far_loads]) / 2.0 / $unit}]
  insert_buffer -buffer_cell BUFx6f_ASAP7_75t_R -net $name -load_pins $far_loads -location [list $mx $my] \
    -buffer_name slew_eco_$slew_buffers -net_name slew_eco_net_$slew_buffers
  puts [format "eco: net %s: a buffer at %.1f %.1f um for %d of %d loads, the farthest %.1f um from the driver" \
    $name $mx $my [llength $far_loads] [llength $loads] [expr {$far / double($unit)}]]
  incr slew_buffers
}
puts "eco: $slew_buffers buffers on [dict size $slew_nets] nets over the slew limit"
# Then the rest: drivers too weak for their load, capacitance and fanout. repair_design takes the
# cells' own 320 ps as the slew limit, so a margin of 22% brings it to the constraints' 250 ps
# (320 x 0.78 = 249.6 ps).
repair_design -slew_margin 22 -cap_margin 0
report_check_types -max_slew -max_capacitance -violators -digits 1
