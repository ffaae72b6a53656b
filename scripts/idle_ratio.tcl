set ::env(FLAT_CORNER) TT
set ::env(FLAT_MODE) r1
source scripts/flat_design.tcl

set power_report $::env(POWER_REPORT)
# Pins that the trace does not reach are left to the tool's propagation from their inputs, which is
# an estimate, so nearly all must come from the simulation.
set annotated_min_pct 98.0

# PARASITICS
lassign [unannotated_nets $power_report.parasitics] unannotated partial
if {[llength $unannotated] > 0 || $partial > 0} {
  error "[llength $unannotated] loaded nets without parasitics and $partial partly annotated [lrange $unannotated 0 4]"
}

# ACTIVITY
read_vcd -scope $::env(ACTIVITY_SCOPE) $::env(ACTIVITY)
report_activity_annotation > $power_report.annotation
set annotation [exec cat $power_report.annotation]
file delete $power_report.annotation
if {![regexp {vcd\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> missing]} {
  error "no activity annotation summary: $annotation"
}
set annotated_pct [expr {100.0 * $annotated / max($annotated + $missing, 1)}]
if {$annotated_pct < $annotated_min_pct} {
  error [format "the trace reached %.1f%% of the pins, at least %.0f%% needed" $annotated_pct $annotated_min_pct]
}

# POWER
# Standard cells are every group but the macros and pads. The partitions are read as netlists, so
# each copy's cells count once, in the groups of their kind.
report_power -digits 9 > $power_report.groups
set groups {}
foreach line [split [exec cat $power_report.groups] "\n"] {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
    dict set groups $group [list $internal $switching $leakage $total]
  }
}
foreach group {Clock Macro Pad Total} {
  if {![dict exists $groups $group]} {
    error "report_power gave no $group row, see $power_report.groups"
  }
}
lassign [dict get $groups Total] internal switching leakage total
set cells [expr {$total - [lindex [dict get $groups Macro] 3] - [lindex [dict get $groups Pad] 3]}]
set cell_leakage [expr {$leakage - [lindex [dict get $groups Macro] 2] - [lindex [dict get $groups Pad] 2]}]

# The partitions hold standard cells only, so their power is their cells' power.
set partitions 0.0
foreach link $links {
  report_power -instances [get_cells u_link_$link] -digits 9 > $power_report.partition
  if {![regexp {\s(\S+)\s+u_link_[a-z]+\s*$} [exec cat $power_report.partition] -> partition]} {
    error "report_power gave no total for u_link_$link"
  }
  set partitions [expr {$partitions + $partition}]
}
file delete $power_report.partition

set channel [open $power_report w]
puts $channel "standard_cells_w $cells"
puts $channel "partitions_w $partitions"
puts $channel "clock_w [lindex [dict get $groups Clock] 3]"
puts $channel "leakage_w $cell_leakage"
puts $channel "macros_w [lindex [dict get $groups Macro] 3]"
puts $channel "annotated_pct $annotated_pct"
close $channel
