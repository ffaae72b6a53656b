# The buffer that clocks the read pointer synchronizer of u_link_yn's TX FIFO takes 400 ps, as a
# broken branch of the core clock tree would.
set sink [lindex [get_pins {u_link_yn/u_tx_fifo.u_sync_read_ptr.sync_stage1*/CLK}] 0]
set driver ""
foreach pin [get_pins -of_objects [get_nets -of_objects $sink]] {
  if {[get_property $pin direction] eq "output"} {
    set driver $pin
  }
}
if {$driver eq ""} {
  error "no cell drives the clock of [get_full_name $sink] inside the partition"
}
foreach input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
  set_assigned_delay -cell -from $input -to $driver 400
}
