source flow/platform.tcl

read_db $::env(DATABASE)

# NETLIST
# Fillers and tap cells are left out. Icarus searches the one flat scope for every SDF cell, and
# these would make up four fifths of it.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $::env(NETLIST)

if {$::env(SPEF) eq ""} {
  exit
}

# TIMING AT THE SDF'S CORNER
read_libraries $::env(CORNER)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# INSERTION DELAYS
# Each insertion is the mean over the domain's registers of the midpoint of early and late arrival, as
# the port budgets take it. The top's registers see core_clk there. The bench probes the rate mux
# output, so the link insertion counts from that pin, and the mux's own flops, ahead of it, are left out.
proc mean_register_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
    if {[string match u_tx_mux.* [get_full_name $pin]]} {
      continue
    }
    set sum [expr {$sum + ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    error "no registers on $clock"
  }
  return [expr {$sum / $count}]
}

set core_insertion [mean_register_arrival core_clk]
set mux_output [get_pins u_tx_mux.u_nand_out/Y]
set mux_arrival [expr {([get_property $mux_output arrival_min_rise] + [get_property $mux_output arrival_max_rise]) / 2.0}]
set link_insertion [expr {[mean_register_arrival tx_clk_r1] - $mux_arrival}]

set channel [open $::env(INSERTION_REPORT) w]
foreach {name value} [list core_insertion_ns $core_insertion link_insertion_ns $link_insertion] {
  if {![string is double -strict $value] || $value <= 0.0} {
    error "$name is $value, so no clock tree was measured"
  }
  puts $channel [format "%s %.4f" $name [expr {[sta::time_ui_sta $value] * 1e9}]]
}
close $channel
