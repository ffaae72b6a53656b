# SLEW AND CAPACITANCE ON THE EXTRACTED WIRES (sourced by flow/eco.tcl before the hold repair, as
# ECO_BEFORE_HOLD, in the top's last ECO)
# After the r1 and shift ECOs, sign-off read 29 data pins over the 250 ps slew limit at SS on the top
# (top-ecofix-01): the AND3x2 _36105_ on 31 fF of a 46 um wire, HB1 delay cells of the shift ECO on
# long scan nets, and nets of the bank read multiplexers, which the earlier ECOs had timed on
# estimated wires or routed again. Here every net has its extracted wires, so repair_design without
# margins changes only the nets that are over a limit.
report_check_types -max_slew -max_capacitance -violators -digits 1
repair_design -slew_margin 0 -cap_margin 0
report_check_types -max_slew -max_capacitance -violators -digits 1
