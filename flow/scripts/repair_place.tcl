# SETUP REPAIR
# Placement buffers for slew and load only. Paths that need larger drivers or other buffering, such
# as long wires to ports, are repaired here, so that the clock tree starts from the placement's own
# figures.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
estimate_parasitics -placement
