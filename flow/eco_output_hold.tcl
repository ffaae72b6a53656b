# OUTPUTS HELD INSIDE THEIR HOLD BUDGET (sourced by flow/eco.tcl before the hold repair, as
# ECO_BEFORE_HOLD, in the top's shift ECO)
# A set names the constraints' variables of a clock's words and of a set of outputs, and a margin
# (ps): the hold repair sees those outputs' -min delay that much lower, so that it leaves them
# that much more slack. The top's shift ECO gives it to the APB outputs and to the local port's
# outputs, whose -min 0 flat timing reads against a later mean arrival of scan_clk than this
# session can see (flow/config_top.mk).
# The constraints themselves are unchanged, and sign-off and flat timing judge them.
# ECO_OUTPUT_HOLD gives one or more such sets, each as three words.
set output_sets $::env(ECO_OUTPUT_HOLD)
if {[llength $output_sets] == 0 || [llength $output_sets] % 3 != 0} {
  error "eco: ECO_OUTPUT_HOLD wants sets of clock, outputs and margin: '$::env(ECO_OUTPUT_HOLD)'"
}
foreach {clock_name outputs_name output_margin} $output_sets {
  foreach name [list $clock_name $outputs_name] {
    if {![info exists ::$name]} {
      error "eco: the constraints leave no $name for ECO_OUTPUT_HOLD"
    }
  }
  if {![string is double -strict $output_margin] || $output_margin <= 0} {
    error "eco: ECO_OUTPUT_HOLD gives no margin for $outputs_name: '$output_margin'"
  }
  set held_outputs [get_ports -quiet [set ::$outputs_name]]
  if {[llength $held_outputs] == 0} {
    error "eco: $outputs_name names no output"
  }
  set_output_delay {*}[set ::$clock_name] -min [expr {-$output_margin}] $held_outputs
  puts "eco: [llength $held_outputs] outputs of $outputs_name $output_margin ps inside their hold budget for the hold repair"
}
report_worst_slack -min -digits 1
