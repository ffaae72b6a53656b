# DETAILED ROUTE OF AN ECO
# Sourced by flow/eco.tcl once its nets are taken off and routed globally, and run alone, in a session
# of its own, to resume a route (ECO_RESUME names the database, ECO_ATTEMPT the attempt, ECO_LOG the
# session's log).
#
# The router can stop with DRT-1231 on a pin of a net that the repair did not touch, whose access the
# new neighbours changed. The wires of each net so named are taken off too and the route runs again.
# Run again in the same session, after a stop in its third pass, the top's last ECO ended at 130
# violations, 40 of them shorts, and stayed there for five passes (ECO test top-ecotest-09b); the same
# database routed in a fresh session ended at the one marker that the first route also left
# (runs/top_route_10.rst). So a route to resume, after DRT-1231 or when the ECO's own route ends with
# any violation, is written as STAGE.resume.odb and the session ends without the stage's database;
# the stage's recipe (the Makefile's openroad_stage) then runs this script in a fresh session, which
# holds only the database and not the ECO's timing data. A fresh route that ends with violations is
# the stage's result, and the sign-off judges it.
if {[info exists ::env(ECO_RESUME)]} {
  source flow/platform.tcl
  read_db $::env(ECO_RESUME)
  set block [ord::get_db_block]
  set attempt $::env(ECO_ATTEMPT)
  set log $::env(ECO_LOG)
} else {
  set attempt 1
  # The pins are read from this stage's log, where the router writes them.
  set log [file join $level_dir logs $::env(ECO_STAGE).odb.log]
}
if {![file exists $log]} {
  error "eco: no log at $log to read the router's messages from"
}
set top_layer $::env(TOP_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
# A level whose first route ended with violations left bounds these passes too (DRT_END_ITER), since
# they would otherwise go on repairing the old violations long after the new nets are routed.
set end_iter [expr {[info exists ::env(DRT_END_ITER)] ? $::env(DRT_END_ITER) : 64}]
set drc_report $level_dir/reports/$::env(ECO_STAGE)_drc.rpt

proc eco_drc_count {report} {
  if {![file exists $report]} {
    error "eco: the router wrote no report at $report"
  }
  set channel [open $report]
  set count [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $count
}

set start [file size $log]
set resume 0
if {[catch {detailed_route -output_drc $drc_report -droute_end_iter $end_iter -or_seed 1 -verbose 1} message]} {
  if {$message ne "DRT-1231" || $attempt == 4} {
    error "eco: detailed route stopped on attempt $attempt: $message"
  }
  set channel [open $log]
  seek $channel $start
  set text [read $channel]
  close $channel
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $text]
  if {![llength $pins]} {
    error "eco: DRT-1231 without a pin named in $log"
  }
  foreach {line inst_name pin_name} $pins {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "eco: DRT-1231 names $inst_name, which is not in the design"
    }
    set net [[$inst findITerm $pin_name] getNet]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "eco: attempt $attempt: no access point at $inst_name/$pin_name, net [$net getName] taken off"
  }
  set resume 1
} else {
  set violations [eco_drc_count $drc_report]
  puts "eco: attempt $attempt ended with $violations violations"
  if {$violations > 0 && ![info exists ::env(ECO_RESUME)]} {
    set resume 1
  }
}

set resume_db $level_dir/$::env(ECO_STAGE).resume.odb
if {$resume} {
  set next [expr {$attempt + 1}]
  write_db $resume_db.tmp
  file rename -force $resume_db.tmp $resume_db
  puts "eco: attempt $next to run in a fresh session from $resume_db"
  exit
}
file delete $resume_db

puts "eco: routed"
global_connect
puts "eco: connected"
write_stage $::env(ECO_STAGE)
