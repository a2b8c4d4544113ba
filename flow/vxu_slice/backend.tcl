# ===========================================================================
# backend.tcl  Slice clock tree, routing and finishing settings
# ===========================================================================

# ---------------------------------------------------------------------------
# Corners
# ---------------------------------------------------------------------------

set repair_corners     {SS FF}

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

set tree_root_buffer   BUFx12f_ASAP7_75t_L
set tree_buffers       {BUFx12f_ASAP7_75t_L}
set tree_cluster_size  24
set tree_cluster_span  30
set macro_clock_pins   {wclk rclk}

# Macros by master are clocked ahead of the registers' mean by this much
# (ps), and a tree net farther from the pins costs this much per um
set macro_clock_advance {fakeregfile_* 60}
set macro_distance_cost 1.0
set macro_clock_buffer  BUFx4_ASAP7_75t_L
set macro_buffer_delay  100

# Register-file inputs need about 50 ps of hold at every corner, and flat
# timing reads hold inside a block 4 to 6 ps worse than the block alone.
set hold_margin        10
set cts_setup_margin   10
set hold_buffer_percent 20

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

set signal_layers      M2-M6
set clock_layers       M4-M6
set layer_adjustment   0.25
set layer_adjustments  {}
set route_iterations   64
set route_allow_congestion 0
set grt_setup_margin   5
