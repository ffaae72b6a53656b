# SYNTHESIS
LINK_CELL_ESTIMATE := 20000
LINK_PERIOD_PS := 941

# CONSTRAINTS
LINK_SDC ?= constraints/xch_link.sdc

# PLACEMENT
LINK_PLACE_DENSITY := 0.65

# VIEWS
# Each view is written in a session of its own corner and mode, from this stage's database.
LINK_VIEW_SOURCE := 3_place
LINK_VIEW_CORNERS := SS TT FF
LINK_VIEW_MODES := r1 r2 shift
