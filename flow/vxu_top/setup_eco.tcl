# ===========================================================================
# setup_eco.tcl  Top settings of the threshold swaps on the routed database
# ===========================================================================

# Every data path under this setup slack (ps) at the slow corner has its
# cells swapped to SLVT, in rounds until none is left or nothing changes
set setup_eco_target   5
set setup_eco_rounds   4

# Clock gates whose registers arrive later than this (ps) after the
# register mean at the slow corner get SLVT buffers on their branch, well
# inside the 53.3 ps that port registers may lie from the mean
set late_branch_limit  45
