# SPARE CELLS
# As many clusters as fit under 54% utilization, every placed cell within
# 25 um of one.
set spare_utilization 54.0
set spare_distance 25.0
set spare_margin 3.0
