# Setup repair on the placed design, before legalization

estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN)

# Cells that the repair moved can leave slew and load limits broken
repair_design
