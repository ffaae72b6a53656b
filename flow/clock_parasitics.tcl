# CLOCK PARASITICS
# The tree stage balances its clocks on placement parasitics. A level may balance them again on global
# route parasitics (clock_parasitics global_routing): each estimate then first legalizes the cells that
# the step before added and routes them globally, in an incremental global route that stays open for
# the next edits, and clock_route_close ends the last one.
if {![info exists ::clock_parasitics]} {
  set ::clock_parasitics placement
}
if {![info exists ::clock_route_open]} {
  set ::clock_route_open 0
}

proc clock_estimate {} {
  if {$::clock_parasitics eq "placement"} {
    estimate_parasitics -placement
    return
  }
  clock_route_close
  estimate_parasitics -global_routing
  global_route -start_incremental
  set ::clock_route_open 1
}

proc clock_route_close {} {
  if {$::clock_route_open} {
    detailed_placement {*}$::legalize_args
    global_route -end_incremental -allow_congestion
    set ::clock_route_open 0
  }
}
