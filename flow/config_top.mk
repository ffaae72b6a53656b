# SYNTHESIS
TOP_CELL_ESTIMATE := 18000
TOP_PERIOD_PS := 941
# Registers keep their RTL names and words through synthesis, for sign-off's register by register proof.
# Joined array words, read port address copies and folded registers left 2,061 of 8,819 unproved.
TOP_KEEP_REGISTERS := 1
TOP_BLACKBOXES := xch_link

# MACROS
TOP_MACROS := fakeregfile_128x64 fakeram_256x64 fakeram_256x128

# CONSTRAINTS
TOP_SDC ?= constraints/abaya_xch.sdc

# PLACEMENT
# A target of 0.45 spread the cells into the strips beside the partitions, where only a detour around a
# partition reaches them; the write band has a partial blockage of its own (flow/floorplan_top.tcl).
TOP_PLACE_DENSITY := 0.60
# The crossbar's seven-pin AND-OR gates crowd M2 with pins: one site of padding on each side in every
# legalization took a fifth off the detailed route's violations in a trial (runs/top_route_05.rst).
TOP_PLACE_PADDING := OA33x2_ASAP7_75t_* OA222x2_ASAP7_75t_*
# With the strips beside the partitions blocked, a cell that global placement or repair leaves in a
# strip or over a partition is up to 45 um from a legal row, beyond the legalizer's default reach of
# 500 sites and 100 rows (27 um).
TOP_PLACE_MAX_DISPLACEMENT := 60 60

# ROUTING
# Over the top's banks M6 is the only horizontal layer and has no pins to reach, so global routing keeps
# less margin on it, in the ECOs too.
TOP_GRT_ADJUST := M6 0.05
# The core clock's tree is balanced on placement parasitics, and routing added 80 to 90 ps to the gate
# tree leaves that cross the west bank rows. Set to balance it again on global route parasitics
# (flow/grt.tcl, stage 4_2_balance). Judged at global route on the release run's clock tree database
# of runs/top_route_08.rst: core_clk skew over both levels 84.5 ps without it, 53.6 ps with the
# partitions retrimmed and 78.7 ps with the SRAMs retrimmed too, at estimated global route parasitics.
# It stayed off while the routed skew met the limit (92.5 ps there); on the clean rebuild rel-bbe47a8
# the routed skew was 123.9 ps, with the top's own registers spread over 96 ps, and it is on, with the
# partitions alone retrimmed (runs/top_route_14.rst).
TOP_GRT_CLOCK_BALANCE := 1
# Detailed routing of the top took 10 to 37 minutes a pass on 8 threads; it is bounded so that a run
# ends with its remaining violations in the report. On the 18 um band with the crossbar packed, passes
# 0 to 12 took 70 minutes and the twelve after them 3 hours 50 minutes for 321 to 176 violations
# (runs/top_route_06.rst); the ECOs' route takes what is left.
TOP_DRT_END_ITER := 14
# The ECOs route their new nets in the first pass (7 minutes on 12 threads). The later passes take about a
# minute each, and three of them left 19 and 14 violations (runs/top_route_07.rst).
TOP_ECO_DRT_END_ITER := 8
# The r1 ECO repairs setup on the extracted wires by sizing and pin swaps alone, to this margin (ps). The
# routed top missed r1 setup by up to 29.9 ps at SS on short core paths that global routing had met.
TOP_ECO_SETUP_MARGIN := 5
# In shift the APB registers' clock arrives about 250 ps before the core registers', and the shift ECO's
# hold buffers on the APB to core crossings cost r1 setup on them (-188 ps). The shift ECO delays the
# scan_clk leg of the APB test mux (its output net first) to the core test mux's registers (second).
TOP_ECO_SHIFT_ALIGN := apb_root_clk root_clk
# The first ECO (5_3_eco) gives a clock leaf buffer whose slowest register clock pin is over this slew
# (ps, at SS, which is never below TT, where the 60 ps limit applies) a place at its registers' centre,
# and splits the registers in two where they span more than this half perimeter (um). Three leaves
# were over it on the ECO-fix run (top-ecofix-01): 98.7, 87.3 and 73.7 ps at SS, the next 59.6 ps.
TOP_ECO_CLOCK_SLEW := 60
TOP_ECO_CLOCK_SPAN := 30
# The last ECO sizes the drivers of nets within this much (ps) of the constraints' slew limit, or
# buffers them where the wire sets the slew or the driver has a clock input, for the wires that
# legalization and the route then change (flow/eco_design.tcl). The limit is read from the constraints' set_max_transition.
TOP_ECO_SLEW_MARGIN := 15
# The slew round after the last ECO takes only the pins over the limit (Makefile, 5_6_eco).
TOP_ECO_ROUND_SLEW_MARGIN := 0
TOP_SLEW_LIMIT := $(shell sed -n 's/^set_max_transition \([0-9.]*\) \[current_design\]$$/\1/p' $(TOP_SDC))
ifneq ($(words $(TOP_SLEW_LIMIT)),1)
$(error $(TOP_SDC) gives no single set_max_transition for the design: '$(TOP_SLEW_LIMIT)')
endif
# In shift, the APB outputs' -min 0 counts from scan_clk's mean arrival. The top's sessions take the
# top's registers alone; flat timing takes the partitions' registers too, which scan_clk reaches later
# (on the link TX branch), and on rel-397700c it read apb_pslverr at -8.1 ps at FF where sign-off at
# the top read +48.3 ps: 56.4 ps apart. The shift ECO's hold repair sees these outputs this much (ps)
# inside their hold budget (flow/eco_output_hold.tcl); the constraints are unchanged, and the
# outputs' setup budget in shift and r1 is 5 ns.
TOP_ECO_SHIFT_OUTPUT_HOLD := 60
# The local port's outputs count from the same mean arrival. On rel-bbce908, flat timing read
# loc_tx_data[105] at +2.6 ps at FF in shift where this session's view read +53.9 ps (51.4 ps apart),
# and 49 of the 130 local outputs under 20 ps flat. The shift ECO holds them this much (ps) inside
# their hold budget too. Their r1 setup slack was at least 114 ps at SS by flat timing, and the shift
# ECO leaves the nets of r1 paths under ECO_GUARD_SLACK alone.
TOP_ECO_SHIFT_LOCAL_HOLD := 60
# The scan outputs count from the same mean arrival. On rel-c30d593 flat timing read scan_out[1] at
# -5.2 ps at FF in shift where sign-off at the top read +53.6 ps (58.8 ps apart; rel-3251d67: -3.2 ps
# flat). The scan output ECO, after the last functional ECO, holds them this much (ps) inside their
# hold budget (flow/eco_scan_outputs.tcl); their setup budget in shift is 2 ns, and in r1 and r2 a
# 941 ps bound from the register.
TOP_ECO_SCAN_OUTPUT_HOLD := 70
# The last ECO's setup repair holds the local port's outputs this much (ps) inside their budget, for the
# flat reference, whose mean clock arrival takes the partitions' registers too (flow/eco_design.tcl).
TOP_ECO_OUTPUT_MARGIN := 15
