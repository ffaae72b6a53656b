# NETS AT A DETAILED ROUTE MARKER (sourced by flow/eco.tcl after the hold repair, as ECO_AFTER_HOLD,
# in the top's last ECO)
# The top's first route ended with one M4 spacing marker between the SRAM u_sched.u_wr_sched.u_macro
# and its pin net u_sched.rd_sched_data[0], and both ECOs' routes kept it, since they route again only
# the nets that they change. Every net that the source stage's marker report names loses its wires
# here, so that the router routes it from the start with the ECO's nets.
set marker_report $level_dir/reports/$::env(ECO_SOURCE)_drc.rpt
if {![file exists $marker_report]} {
  error "eco: no marker report $marker_report"
}
set channel [open $marker_report]
set marker_text [read $channel]
close $channel
set marker_nets [dict create]
foreach {match name} [regexp -all -inline {net:(\S+)} $marker_text] {
  dict set marker_nets $name 1
}
foreach name [dict keys $marker_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: the marker report names net $name, which is not in the design"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "eco: net $name at a marker of $::env(ECO_SOURCE) taken off"
}
puts "eco: [dict size $marker_nets] nets at markers of $::env(ECO_SOURCE) to route again"
