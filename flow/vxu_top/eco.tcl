# ===========================================================================
# eco.tcl  Top ECO settings on the routed database
# ===========================================================================

# Every endpoint below this hold slack (ps) at any corner below gets a
# delay cell. Each round routes every wire again, which moves hold by a
# few ps, so a small target ends the rounds sooner.
set eco_hold_target    3

# Delay cells in order of preference, each with the setup (ps) it may cost
set eco_delay_cells    {HB4xp67_ASAP7_75t_L 30 BUFx2_ASAP7_75t_L 20}

# Hold is judged at every sign-off corner, in rounds until none is left
set eco_corners        {SS TT FF}
set eco_rounds         4

# Least hold slack (ps) on those pins after the ECO, and the least setup
# slack (ps) at the slow corner that a delay cell may leave
set eco_hold_floor     0
set eco_setup_floor    10
