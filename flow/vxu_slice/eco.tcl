# ===========================================================================
# eco.tcl  Slice hold delay cells on the routed database
# ===========================================================================

# ---------------------------------------------------------------------------
# Delay cells, by load pin
# ---------------------------------------------------------------------------
# scan_in[3] reaches this scan input through its port buffer alone, with a
# minimum input delay of 0, and missed hold by 14 ps at SS on the routed
# slice. One HB4 leaves about 18 ps at FF, the tightest corner.

set eco_delay_cells {
  {g_lane[0].u_dot.g_one_pass_sum.s4_sum[11]$_DFF_P_/SI}  HB4xp67_ASAP7_75t_L
}

# Least hold slack (ps) on those pins at every corner after the ECO
set eco_hold_floor     10
