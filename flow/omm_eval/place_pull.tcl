# write-stage registers
# tops 37 to 47 moved each register of the grouper's write stage, and the
# inverters and buffers after it, to the middle of its loads once global
# placement was done, since wire length alone had left them up to 180 um from
# their loads in top 37's wide band. In the grouper's own region (since top
# 46) every register's loads are the same compares, so 1,100 cells went to one
# place at the foot of the region, after the placer had spread the cells: the
# strip at x = 60 to 110 um, y = 130 to 140 um stood at 0.64 cell density
# against about 0.5, 0.73 to 0.81 after the tree, and held two thirds of top
# 47's router violations. Placed without the move, the strip stands at 0.48
# to 0.56, and setup on placement parasitics is -29.1 ps after the first
# repair against top 46's -37.7 ps, with no miss after the swap to SLVT
# (top 48), so the move is gone.
set block [ord::get_db_block]

# the test controls' trees by the placed loads
source [file join [file dirname [info script]] enable_trees.tcl]
