source flow/platform.tcl

read_db $::env(DATABASE)
write_verilog $::env(NETLIST)

# A placed database has no extraction yet, so its parasitics are estimated from the placement.
if {[info exists ::env(ESTIMATED_SPEF)] && $::env(ESTIMATED_SPEF) ne ""} {
  read_libraries SS
  set_parasitics
  estimate_parasitics -placement -spef_file $::env(ESTIMATED_SPEF)
}
