# FILLER CELLS
# Plain fillers only: a decap cell carries M1 shapes that can clash with
# wires already routed.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
