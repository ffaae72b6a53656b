# One scan flop of u_link_yp has its scan enable held at 0 in shift, so it would capture its data
# input. Its data input's checks must then stay timed, and the check must fail on the proof that
# shift selects the scan input of every scan flop whose data checks it leaves out.
set victim [lindex [get_cells -filter "ref_name =~ SDFH*" u_link_yp/*] 0]
if {$victim eq ""} {
  error "no scan flop in u_link_yp"
}
set enable [get_pins -of_objects $victim -filter "lib_pin_name == SE"]
puts "case: [get_full_name $enable] held at 0"
set_case_analysis 0 $enable
