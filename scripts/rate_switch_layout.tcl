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

# TIMING AT SS
read_libraries SS
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# INSERTION DELAYS
# The top's registers see core_clk at the partition's mean arrival, as the port budgets assume.
# The bench probes the rate mux output, so the link insertion counts from that pin. Its mean over
# the TX registers takes in the mux's own two flops, a fraction of a picosecond.
set core_insertion [mean_clock_arrival core_clk]
set mux_output [get_pins u_tx_mux.u_nand_out/Y]
set mux_arrival [expr {([get_property $mux_output arrival_min_rise] + [get_property $mux_output arrival_max_rise]) / 2.0}]
set link_insertion [expr {[mean_clock_arrival tx_clk_r1] - $mux_arrival}]

set channel [open $::env(INSERTION_REPORT) w]
foreach {name value} [list core_insertion_ns $core_insertion link_insertion_ns $link_insertion] {
  if {![string is double -strict $value] || $value <= 0.0} {
    error "$name is $value, so no clock tree was measured"
  }
  puts $channel [format "%s %.4f" $name [expr {[sta::time_ui_sta $value] * 1e9}]]
}
close $channel
