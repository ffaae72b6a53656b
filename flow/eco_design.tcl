# SLEW AND CAPACITANCE ON THE EXTRACTED WIRES (sourced by flow/eco.tcl before the hold repair, as
# ECO_BEFORE_HOLD, in the top's last ECO)
# After the r1 and shift ECOs, sign-off read 29 data pins over the 250 ps slew limit at SS on the top
# (top-ecofix-01): the AND3x2 _36105_ on 31 fF of a 46 um wire, HB1 delay cells of the shift ECO on
# long scan nets, and nets of the bank read multiplexers, which the earlier ECOs had timed on
# estimated wires or routed again. Here every net has its extracted wires, and repair_design without
# margins changes only the nets over a limit. Its limit is the cells' own 320 ps (the kit's Liberty),
# not the constraints' 250 ps, so pins between the two stay (16 at SS on the ECO test of
# runs/top_route_09.rst). A version that also put a buffer halfway along each long net over 250 ps and
# ran this repair with a 22% margin (to 249.6 ps) added about 300 buffers, most of them in the die's
# crowded middle band, and its route stopped at 367 violations, 108 of them shorts (runs/top_route_09.rst).
report_check_types -max_slew -max_capacitance -violators -digits 1
repair_design -slew_margin 0 -cap_margin 0
report_check_types -max_slew -max_capacitance -violators -digits 1
