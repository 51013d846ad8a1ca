# SPARE CELLS
# About 1% of the placed cells, every placed cell within 40 um of a
# cluster.
set spare_share 1.0
set spare_distance 40.0
set spare_margin 3.0
