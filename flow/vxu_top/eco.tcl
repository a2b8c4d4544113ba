# ===========================================================================
# eco.tcl  Top ECO settings on the routed database
# ===========================================================================

# The load buffer's clock gates take ld_valid, which arrives 580 ps into
# the cycle from the die's west edge, 70 um away over the slice. Clocked
# at the root of their branches, they missed setup by 8.9 and 4.0 ps at
# SS; one buffer at each clock pin moves them and their registers later.
set eco_clock_delays {
  u_lbuf.u_stage_icg.u_icg/CLK  BUFx2_ASAP7_75t_L
  u_lbuf.u_ctrl_icg.u_icg/CLK   BUFx2_ASAP7_75t_L
}

# Every endpoint below this hold slack (ps) at a repair corner then gets a
# delay cell
set eco_hold_target    5
set eco_delay_cell     HB4xp67_ASAP7_75t_L

# Least hold slack (ps) on those pins after the ECO, and the least setup
# slack (ps) at the slow corner that a delay cell may leave
set eco_hold_floor     0
set eco_setup_floor    10
