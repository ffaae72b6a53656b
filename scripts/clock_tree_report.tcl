source scripts/flat_design.tcl

# THE MODE'S OWN RATE ENABLE
# flat_design.tcl leaves the enable of the mode's own rate input free, for the clock gating check at
# its NAND. That enable's register launches on the falling edge, and its data arrival passes the NAND
# into the link clock tree, where a register clock pin's arrival_max_rise took it for the clock's
# (925.6 ps at SS in r1 on rel-c30d593: half a period plus the tree). Insertion and skew are the
# clock's own, so they are read with that enable held on, as it is while the link runs at the mode's
# rate.
set_case_analysis 1 [get_pins [list u_link_*/u_tx_mux?u_nand_$mode/B u_link_*/u_rx_mux?u_nand_$mode/B]]

set report $::env(CLOCK_REPORT)
set failures {}
set core_insertion_limit 595.0
set link_insertion_limit 350.0
set core_skew_limit 100.0
set link_skew_limit 80.0
# Insertion is budgeted at the slow corner and skew at every corner.
set insertion_checked [expr {$corner eq "SS"}]

# PARASITICS
lassign [unannotated_nets $report.parasitics] unannotated partial
if {[llength $unannotated] > 0 || $partial > 0} {
  lappend failures "[llength $unannotated] loaded nets without parasitics and $partial partly annotated [lrange $unannotated 0 4]"
}

# SINKS
# Each register clock pin is filed under every clock that reaches it, by level: the top's own
# registers, each partition's, and the rate muxes' own flops, which sit ahead of the mux.
proc pin_level {name} {
  if {[regexp {^u_link_(xp|xn|yp|yn)/} $name -> link]} {
    return $link
  }
  return top
}

proc file_sink {pin kind} {
  set name [get_full_name $pin]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    lappend ::unclocked $name
    return
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e9 || abs($late) > 1e9} {
    lappend ::no_rise $name
    return
  }
  set entry [list $name $early $late]
  foreach clock $clocks {
    lappend ::sinks([get_name $clock],$kind,[pin_level $name]) $entry
  }
}

set unclocked {}
set no_rise {}
array set sinks {}
foreach pin [all_registers -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_cells} {
    continue
  }
  if {[regexp {^u_link_[a-z]+/u_(tx|rx)_mux\.} [get_full_name $pin]]} {
    file_sink $pin rate_mux
  } else {
    file_sink $pin register
  }
}
foreach macro [get_cells -filter "ref_name =~ fake*" *] {
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] in {clk rclk wclk}} {
      file_sink $pin sram
    }
  }
}

# REFERENCE AT THE PARTITION PINS
# A link clock is measured from the output of the cell that drives the partition pin, so the short
# top wire up to the pin counts against the budget. Where the top's clock port drives the pin
# directly, it is measured from the port.
proc pin_driver_arrival {hierarchical_pin} {
  foreach net [get_nets -of_objects [get_pins $hierarchical_pin]] {
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] eq "output" && ![get_property $pin is_hierarchical]} {
        return [list [get_full_name $pin] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
      }
    }
    foreach port [get_ports -quiet -of_objects $net] {
      return [list [get_full_name $port] 0.0 0.0]
    }
  }
  error "no driver found for $hierarchical_pin"
}

# SPREAD
proc spread {entries offset} {
  set early_values {}
  set late_values {}
  set latest ""
  foreach entry $entries {
    lassign $entry name early late
    lappend early_values [expr {$early - $offset}]
    lappend late_values [expr {$late - $offset}]
    if {$latest eq "" || $late > [lindex $latest 1]} {
      set latest [list $name $late]
    }
  }
  set early_min [tcl::mathfunc::min {*}$early_values]
  set early_max [tcl::mathfunc::max {*}$early_values]
  set late_min [tcl::mathfunc::min {*}$late_values]
  set late_max [tcl::mathfunc::max {*}$late_values]
  set mean [expr {[tcl::mathop::+ {*}$late_values] / [llength $late_values]}]
  set skew [expr {max($late_max - $late_min, $early_max - $early_min)}]
  return [list [llength $entries] $early_min $late_max $mean $skew [lindex $latest 0]]
}

set rows {}
proc row {label entries offset {insertion_limit ""} {skew_limit ""}} {
  upvar rows rows failures failures
  if {[llength $entries] == 0} {
    lappend rows [format "%-34s %7s" $label 0]
    lappend failures "$label has no sinks"
    return
  }
  lassign [spread $entries $offset] count early_min late_max mean skew latest
  set verdict ""
  if {$insertion_limit ne "" && $late_max > $insertion_limit} {
    append verdict " insertion over $insertion_limit"
    lappend failures [format "%s insertion %.1f ps over %.0f ps at %s" $label $late_max $insertion_limit $latest]
  }
  if {$skew_limit ne "" && $skew > $skew_limit} {
    append verdict " skew over $skew_limit"
    lappend failures [format "%s skew %.1f ps over %.0f ps" $label $skew $skew_limit]
  }
  lappend rows [format "%-34s %7d %9.1f %9.1f %9.1f %9.1f %s" $label $count $early_min $late_max $mean $skew $verdict]
  return $mean
}

proc entries {clock kind levels} {
  set found {}
  foreach level $levels {
    if {[info exists ::sinks($clock,$kind,$level)]} {
      lappend found {*}$::sinks($clock,$kind,$level)
    }
  }
  return $found
}

if {[llength $no_rise] > 0} {
  lappend failures "[llength $no_rise] register clock pins that no rising edge reaches"
}

# CORE CLOCK
# Insertion counts from the core_clk pin of the top, skew over the registers of both levels.
set core_insertion [expr {$insertion_checked ? $core_insertion_limit : ""}]
set levels [concat top $links]
if {$mode ne "shift"} {
  set register_mean [row "core_clk registers, both levels" [entries core_clk register $levels] 0.0 $core_insertion $core_skew_limit]
  foreach level $levels {
    row "core_clk registers, $level" [entries core_clk register $level] 0.0
  }
  set sram_mean [row "core_clk SRAM clock pins" [entries core_clk sram top] 0.0]
  if {$register_mean ne "" && $sram_mean ne ""} {
    set sram_lead [expr {$register_mean - $sram_mean}]
  }
}

# LINK CLOCKS
# Insertion counts from the partition pin through the rate mux, skew over each link domain.
set link_insertion [expr {$insertion_checked ? $link_insertion_limit : ""}]
if {$mode in {r1 r2}} {
  foreach link $links {
    foreach side {tx rx} {
      set clock ${link}_${side}_clk_$mode
      lassign [pin_driver_arrival u_link_$link/${side}_clk_$mode] driver driver_early driver_late
      row "$clock registers" [entries $clock register $link] $driver_late $link_insertion $link_skew_limit
    }
  }
}

# REPORT
set channel [open $report w]
puts $channel "Clock arrivals in $mode at $corner, rise edges, ps"
foreach line [flat_inputs] {
  puts $channel $line
}
puts $channel ""
puts $channel [format "%-34s %7s %9s %9s %9s %9s" sinks count early_min late_max late_mean skew]
foreach line $rows {
  puts $channel $line
}
puts $channel ""
if {[info exists sram_lead]} {
  puts $channel [format "SRAM clock pins ahead of the registers by %.1f ps on the mean" $sram_lead]
}
puts $channel "Insertion counts from the top pin for core_clk and from the output that drives the partition pin"
puts $channel "for a link clock. Skew is the larger spread of the early and of the late arrivals."
if {!$insertion_checked} {
  puts $channel "Insertion is budgeted at SS and not checked at $corner."
}
puts $channel "The rate muxes' own flops, ahead of the mux on the falling edge, are left out."
puts $channel "Register clock pins without a clock: [llength $unclocked] [lrange $unclocked 0 9]"
puts $channel "Register clock pins that no rising edge reaches: [llength $no_rise] [lrange $no_rise 0 9]"
foreach failure $failures {
  puts $channel "FAIL $failure"
}
if {[llength $failures] == 0} {
  puts $channel "CLOCK TREE PASS $mode $corner"
} else {
  puts $channel "CLOCK TREE FAIL $mode $corner"
}
close $channel

puts [exec cat $report]
