source scripts/flat_design.tcl

set report $::env(TIMING_REPORT)
set failures $shift_proof_failures

# PARASITICS
lassign [unannotated_nets $report.parasitics] unannotated partial annotation
if {[llength $unannotated] > 0} {
  lappend failures "[llength $unannotated] loaded nets without parasitics [lrange $unannotated 0 4]"
}
if {$partial > 0} {
  lappend failures "$partial nets with partial parasitics"
}

# CONSTRAINED
check_setup -verbose > $report.setup
set setup_check [exec cat $report.setup]
file delete $report.setup
# SCAN CHAIN HEADS
# In r1 and r2 scan_en is held at 0 and the scan_in ports carry no data, so they have no input delay.
# The first flop of each chain, whose scan input starts only at those ports, then has no constraint:
# such a pin is counted apart as a chain head, and every other unconstrained endpoint fails.
proc chain_head {name} {
  global mode
  if {$mode eq "shift" || ![string match */SI $name]} {
    return 0
  }
  # The unconstrained paths to the pin, one for each startpoint
  set paths [find_timing_paths -unconstrained -path_delay max -to [get_pins $name] -group_path_count 1000 \
    -endpoint_path_count 1000 -unique_paths_to_endpoint]
  if {[llength $paths] == 0} {
    return 0
  }
  foreach path $paths {
    set start_name [get_full_name [get_property $path startpoint]]
    if {![string match {scan_in\[*\]} $start_name] || [llength [get_ports -quiet $start_name]] != 1} {
      return 0
    }
  }
  return 1
}
set unconstrained {}
set chain_heads {}
if {[regexp {There are \d+ unconstrained endpoints\.\n((?:  [^\n]*\n?)*)} $setup_check -> listed]} {
  foreach name [split [string trim $listed] "\n"] {
    set name [string trim $name]
    if {$name in $held_gate_pins} {
      continue
    }
    if {[chain_head $name]} {
      lappend chain_heads $name
    } else {
      lappend unconstrained $name
    }
  }
}
if {[llength $unconstrained] > 0} {
  lappend failures "[llength $unconstrained] unconstrained endpoints [lrange $unconstrained 0 4]"
}
foreach category {{unclocked register/latch pins} {combinational loops}} {
  if {[regexp "There are (\\d+) $category" $setup_check -> count] && $count > 0} {
    lappend failures "$count $category"
  }
}

# SLACK
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]
proc worst_endpoint {delay} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    return "no path"
  }
  return [get_full_name [get_property [lindex $ends 0] endpoint]]
}
if {$setup_wns < 0} {
  lappend failures [format "setup slack %.1f ps at %s" $setup_wns [worst_endpoint max]]
}
if {$hold_wns < 0} {
  lappend failures [format "hold slack %.1f ps at %s" $hold_wns [worst_endpoint min]]
}

# REPORT
set channel [open $report w]
puts $channel "Flat timing of both levels in $mode at $corner, ps"
foreach line [flat_inputs] {
  puts $channel $line
}
puts $channel ""
puts $channel [format "%-24s %.1f" setup_wns_ps $setup_wns]
puts $channel [format "%-24s %.1f" setup_tns_ps $setup_tns]
puts $channel [format "%-24s %.1f" hold_wns_ps $hold_wns]
puts $channel [format "%-24s %.1f" hold_tns_ps $hold_tns]
puts $channel [format "%-24s %d" unconstrained_endpoints [llength $unconstrained]]
puts $channel [format "%-24s %d" held_gate_inputs [llength $held_gate_pins]]
puts $channel [format "%-24s %d" scan_chain_heads [llength $chain_heads]]
puts $channel [format "%-24s %d" unannotated_nets [llength $unannotated]]
puts $channel [format "%-24s %d" shift_scan_data_inputs $shift_scan_inputs]
puts $channel [format "%-24s %d" shift_first_stages $shift_first_stages]
foreach failure $failures {
  puts $channel "FAIL $failure"
}
if {[llength $failures] == 0} {
  puts $channel "FLAT TIMING PASS $mode $corner"
} else {
  puts $channel "FLAT TIMING FAIL $mode $corner"
}
close $channel

proc section {report title} {
  set channel [open $report a]
  puts $channel "\n$title"
  close $channel
}

section $report "WORST SETUP BY GROUP"
report_checks -path_delay max -group_path_count 1 -format end -digits 1 >> $report
section $report "WORST HOLD BY GROUP"
report_checks -path_delay min -group_path_count 1 -format end -digits 1 >> $report
section $report "WORST SETUP PATHS"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
section $report "WORST HOLD PATHS"
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
# Each category of check_setup with its first ten names
set shown {}
set count 0
foreach line [split $setup_check "\n"] {
  if {[string match "Warning:*" $line]} {
    set count 0
  } elseif {[incr count] > 10} {
    continue
  }
  lappend shown $line
}
section $report "CHECK SETUP\n[join $shown "\n"]"
section $report "PARASITICS\n[join [lrange [split $annotation "\n"] 0 20] "\n"]"

puts [exec head -n 16 $report]
