# SYNTHESIS
TOP_CELL_ESTIMATE := 18000
TOP_PERIOD_PS := 941
TOP_BLACKBOXES := xch_link

# MACROS
TOP_MACROS := fakeregfile_128x64 fakeram_256x64 fakeram_256x128

# CONSTRAINTS
TOP_SDC ?= constraints/abaya_xch.sdc

# PLACEMENT
TOP_PLACE_DENSITY := 0.60

# ROUTING
# Detailed routing of the top took 10 to 37 minutes a pass on 8 threads; it is bounded so that a run
# ends with its remaining violations in the report.
TOP_DRT_END_ITER := 24
# The ECOs route their new nets in the first pass, and the passes after it only work on what the
# first route left.
TOP_ECO_DRT_END_ITER := 3
