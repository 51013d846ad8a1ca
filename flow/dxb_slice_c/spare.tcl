# SPARE CELLS
# Every placed cell within 25 um of a cluster. At 70% the distance sets the
# count, and the spares count in the utilization.
set spare_share 0.5
set spare_distance 25.0
set spare_margin 3.0
