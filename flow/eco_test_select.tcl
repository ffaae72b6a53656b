# TEST SELECT NETS (sourced by flow/eco.tcl before the hold repair, as ECO_BEFORE_HOLD)
# Repair leaves a net alone while case analysis holds it, and the top's clock test select spans the
# die from one inverter. Its nets are repaired here with test_mode free, before the delay cells are
# released: with them free, repair_design had buffered a 58.7 fF wire with an HB1xp67 and left
# 1.1 ns of slew on a register path of the top.
# Only the test select nets are repaired: those that test_mode reaches through combinational cells, up
# to the first clock net or register. Run on every net, this repair also split the OR2 _43477_'s
# 130 um functional net with a BUFx2 whose new wire, timed on an estimate, came out 50.8 ps short of
# r1 setup at sign-off (runs/top_route_09.rst).
proc test_select_nets {block port_name} {
  set port [$block findBTerm $port_name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "eco: no net on the port $port_name"
  }
  set found [dict create]
  set queue [list [$port getNet] 0]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net depth]
    set name [$net getName]
    if {[dict exists $found $name]} {
      continue
    }
    dict set found $name $net
    if {$depth >= 8} {
      continue
    }
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        continue
      }
      set master [[$term getInst] getMaster]
      set master_name [$master getName]
      if {[$master isBlock] || [string match {*DFF*} $master_name] || [string match {*SDF*} $master_name]
          || [string match {ICG*} $master_name] || [string match {DHL*} $master_name]
          || [string match {DLL*} $master_name] || [string match {fake*} $master_name]} {
        continue
      }
      foreach output [[$term getInst] getITerms] {
        set next [$output getNet]
        if {[$output isOutputSignal] && $next ne "NULL" && [$next getSigType] ne "CLOCK"} {
          lappend queue $next [expr {$depth + 1}]
        }
      }
    }
  }
  return $found
}
set select_nets [test_select_nets $block test_mode]
puts "eco: [dict size $select_nets] test select nets: [lsort [dict keys $select_nets]]"
# The other nets are held by the database's do-not-touch flag, which the repair reads, and released
# after it. Nets that carry the flag already (the PHY inputs, flow/macro_clock.tcl) keep it.
set held {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    continue
  }
  if {![$net isSpecial] && ![dict exists $select_nets [$net getName]] && [$net getSigType] ne "CLOCK"} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
puts "eco: [llength $held] other nets held"
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 10 -cap_margin 10
foreach net $held {
  $net setDoNotTouch 0
}
set_case_analysis [expr {$::env(FLOW_MODE) eq "shift"}] [get_ports test_mode]
