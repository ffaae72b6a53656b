# OUTPUTS HELD INSIDE THEIR HOLD BUDGET (sourced by flow/eco.tcl before the hold repair, as
# ECO_BEFORE_HOLD, in the top's shift ECO)
# ECO_OUTPUT_HOLD names the constraints' variables of a clock's words and of a set of outputs, and a
# margin (ps): the hold repair sees those outputs' -min delay that much lower, so that it leaves them
# that much more slack. The top's shift ECO gives it to the APB outputs, whose -min 0 flat timing
# reads against a later mean arrival of scan_clk than this session can see (flow/config_top.mk).
# The constraints themselves are unchanged, and sign-off and flat timing judge them.
lassign $::env(ECO_OUTPUT_HOLD) clock_name outputs_name output_margin
foreach name [list $clock_name $outputs_name] {
  if {![info exists ::$name]} {
    error "eco: the constraints leave no $name for ECO_OUTPUT_HOLD"
  }
}
if {![string is double -strict $output_margin] || $output_margin <= 0} {
  error "eco: ECO_OUTPUT_HOLD gives no margin: '$::env(ECO_OUTPUT_HOLD)'"
}
set held_outputs [get_ports -quiet [set ::$outputs_name]]
if {[llength $held_outputs] == 0} {
  error "eco: $outputs_name names no output"
}
set_output_delay {*}[set ::$clock_name] -min [expr {-$output_margin}] $held_outputs
puts "eco: [llength $held_outputs] outputs of $outputs_name $output_margin ps inside their hold budget for the hold repair"
report_worst_slack -min -digits 1
