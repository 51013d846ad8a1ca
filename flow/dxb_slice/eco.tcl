# TIMING REPAIR
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
