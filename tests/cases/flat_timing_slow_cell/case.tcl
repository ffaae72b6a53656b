# The cell that drives bit 0 of u_link_yn's TX input register takes 2 ns, so the path from the top's
# read crossbar across the partition pin misses setup.
set endpoint [lindex [get_pins {u_link_yn/tx_in_data[0]*/D}] 0]
set driver ""
foreach net [get_nets -of_objects $endpoint] {
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      set driver $pin
    }
  }
}
if {$driver eq ""} {
  error "no cell drives [get_full_name $endpoint] inside the partition"
}
foreach input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
  set_assigned_delay -cell -from $input -to $driver 2000
}
