# ===========================================================================
# setup_eco.tcl  Top settings of the threshold swaps on the routed database
# ===========================================================================

# Every data path under this setup slack (ps) at the slow corner has its
# cells swapped to SLVT, in rounds until none is left or nothing changes
set setup_eco_target   5
set setup_eco_rounds   4
