# SPARE GRID TRIAL
# B0 with its spare grid moved half a pitch east and north, to show whether
# the clock tree's margins hold when the spares stand elsewhere
set spare_offset {81.5 81.5}
