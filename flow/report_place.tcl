source flow/platform.tcl

read_db $level_dir/3_place.odb
read_libraries SS
read_constraints
set_parasitics
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set mode $::env(FLOW_MODE)
set report $level_dir/reports/place_timing_$mode.txt
file mkdir [file dirname $report]

# AREA AND VT MIX
# Utilization counts cells, taps and macros over the core, as the sign-off figure does.
set cell_area 0.0
set macro_area 0.0
set cells 0
array set per_vt {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt] && ![string match TAPCELL* [$master getName]]} {
    incr per_vt($vt)
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

# ELECTRICAL
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical
set electrical [exec cat $report.electrical]
file delete $report.electrical

set channel [open $report w]
puts $channel [format "%-20s %s" mode $mode]
puts $channel [format "%-20s %s" corner SS]
puts $channel [format "%-20s %.1f" wns_ps [sta::worst_slack -max]]
puts $channel [format "%-20s %.1f" tns_ps [sta::total_negative_slack -max]]
puts $channel [format "%-20s %.1f" hold_wns_ps [sta::worst_slack -min]]
puts $channel [format "%-20s %d" electrical_violations [regexp -all {VIOLATED} $electrical]]
puts $channel [format "%-20s %d" cells $cells]
puts $channel [format "%-20s %.1f" cell_area_um2 $cell_area]
puts $channel [format "%-20s %.1f" macro_area_um2 $macro_area]
puts $channel [format "%-20s %.1f" core_area_um2 $core_area]
puts $channel [format "%-20s %.1f" utilization_pct [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
foreach vt {L R SL} name {LVT RVT SLVT} {
  puts $channel [format "%-20s %.1f" ${name}_pct [expr {100.0 * $per_vt($vt) / max($cells, 1)}]]
}
close $channel

# Clocks are ideal before the tree, so hold here shows only the data paths.
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -group_path_count 2 -digits 1 >> $report
check_setup -verbose >> $report
set channel [open $report a]
puts $channel $electrical
close $channel
puts [exec head -n 16 $report]
