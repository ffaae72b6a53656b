# SYNTHESIS
LINK_CELL_ESTIMATE := 20000
LINK_PERIOD_PS := 941

# CONSTRAINTS
LINK_SDC ?= constraints/xch_link.sdc

# FLOORPLAN
# The outline that the top's floorplan holds. Without it the outline follows the netlist's cell area.
LINK_OUTLINE := 110.160 92.880

# PLACEMENT
LINK_PLACE_DENSITY := 0.60

# VIEWS
# Each view is written in a session of its own corner, from the routed partition and its extracted
# parasitics. Mode all holds no case analysis, so one view serves the top in every mode. The views of
# r1, r2 and shift are for hand-off.
LINK_VIEW_SOURCE := 6_final
LINK_VIEW_CORNERS := SS TT FF
LINK_VIEW_MODES := all r1 r2 shift
