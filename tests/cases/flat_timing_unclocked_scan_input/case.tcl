# A top scan flop that feeds the scan input of another flop has every timing arc disabled, so the
# second flop's scan input has data from no clocked startpoint in r1. It is not a chain head (its
# data does not start at the scan_in ports), and the check must count it as unconstrained.
set victim ""
foreach cell [get_cells -filter "ref_name =~ SDF*" *] {
  set si [get_pins -of_objects $cell -filter "lib_pin_name == SI"]
  foreach net [get_nets -of_objects $si] {
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] eq "output"
          && [string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
        set victim [get_cells -of_objects $pin]
        set fed [get_full_name $si]
        break
      }
    }
    if {$victim ne ""} {
      break
    }
  }
  if {$victim ne ""} {
    break
  }
}
if {$victim eq ""} {
  error "no top scan flop drives another flop's scan input directly"
}
puts "case: arcs of [get_full_name $victim] disabled, feeding $fed"
set_disable_timing $victim
