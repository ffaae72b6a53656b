# RX LANE INPUTS AT THE PIN (sourced by flow/eco.tcl before the hold repair, as ECO_BEFORE_HOLD, in
# the top's r1 ECO)
# The clock tree stage keeps the nets from each RX lane input port, through its port buffer, to the
# partition's pin out of repair (keep_block_inputs in flow/macro_clock.tcl). This session and sign-off
# at the top time such an input against the port clock, since the registers that it feeds lie inside
# the partition, and the partition's view counts its internal RX insertion into the hold check: on
# rel-bbce908 the 528 inputs missed hold so by up to 83.1 ps at every corner, while flat timing, which
# counts the budget from the partitions' registers, passed them with at least 52.2 ps of hold at FF
# and 200.5 ps of setup at SS in r1. Here those nets are released, so that the hold repair that
# follows delays them until they also meet hold at the pin. A delay cell there takes about twice as
# long at SS as at FF (190 ps against 96 on the inputs' own paths), so the repair spends about 170 ps
# of that setup margin, and flat timing judges what is left.
set released 0
set released_nets 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {![string match *_rx_lane_* [$bterm getName]] || [$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set net [$bterm getNet]
  set path {}
  while {$net ne "NULL" && [$net isDoNotTouch]} {
    lappend path $net
    set next "NULL"
    foreach term [$net getITerms] {
      set master [[$term getInst] getMaster]
      if {![$term isOutputSignal] && [string match BUF* [$master getName]]} {
        set next [[$term getInst] findITerm Y]
        set next [expr {$next eq "NULL" ? "NULL" : [$next getNet]}]
      }
    }
    set net $next
  }
  if {[llength $path] > 0} {
    foreach held $path {
      $held setDoNotTouch 0
    }
    incr released
    incr released_nets [llength $path]
  }
}
if {$released == 0} {
  error "eco: no RX lane input net was held out of repair; nothing to release"
}
puts "eco: RX lane inputs: $released ports, $released_nets nets released for the hold repair"
