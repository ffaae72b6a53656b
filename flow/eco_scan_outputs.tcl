# SCAN OUTPUTS FOR THE OUTPUT HOLD STEP (sourced by flow/eco.tcl as ECO_BEFORE_HOLD, ahead of
# flow/eco_output_hold.tcl, in the top's scan output ECO)
# The constraints name the scan outputs in place, with no variable of their own, so this step names
# them for flow/eco_output_hold.tcl, which takes a set by the name of a variable.
set ::scan_outputs [get_ports -quiet {scan_out[*]}]
if {[llength $::scan_outputs] == 0} {
  error "eco: the design has no scan_out ports"
}
if {![info exists ::scan_clock]} {
  error "eco: the constraints give no scan_clock; the scan output ECO runs in shift"
}
puts "eco: [llength $::scan_outputs] scan outputs named for the output hold step"
