# ===========================================================================
# backend.tcl  Top clock tree, routing and finishing settings
# ===========================================================================

# ---------------------------------------------------------------------------
# Corners
# ---------------------------------------------------------------------------

set repair_corners     {SS FF}

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
# The tree's root is the clk pin on the south edge; the tree builder runs
# it up the spine to the centre of the top's registers. The slices have a
# branch of their own from the same pin (clock_sinks.tcl). Its three
# buffers and 190 um of wire took 131 ps at SS after the tree.

set tree_root_buffer   BUFx12f_ASAP7_75t_L
set tree_buffers       {BUFx12f_ASAP7_75t_L}
# Leaf clusters of 24 sinks within 30 um left five register clock pins at
# 61.4 ps of slew at TT against 60 ps; smaller clusters leave a margin.
set tree_cluster_size  20
set tree_cluster_span  25
set macro_clock_pins   {wclk rclk}
set slice_master       vxu_slice
set branch_buffer      BUFx12f_ASAP7_75t_L
set branch_port_offset 1.0
set branch_delay       131
set clock_delay_buffer BUFx2_ASAP7_75t_L
set core_clock_delay_stages     2
set register_clock_delay_stages 14

# Gates cloned for each group of this many registers (gate_clones.tcl)
set cloned_gates       {u_lbuf.u_stage_icg.u_icg u_lbuf.u_ctrl_icg.u_icg}
set gate_clone_sinks   48

# Macros by master are clocked ahead of the registers' mean by this much
# (ps). A local buffer with its wire from the tree took about 100 ps in
# the slice's tree, against the 20 ps first assumed there. The load
# buffer's macros go 100 ps ahead: at 60 ps they led their write-data
# registers by only 14 to 17 ps at FF, under their 50 ps input hold, and
# took 203 hold buffers; their writes have over 250 ps of setup at SS.
set macro_clock_advance {fakeregfile_64x64 100 fakeregfile_* 60}
set macro_distance_cost 1.0
set macro_clock_buffer  BUFx4_ASAP7_75t_L
set macro_buffer_delay  100

# Scan shift between clock-gate branches and the slices' inputs take most
# of the hold buffers, more than the repair's default share of a fifth.
set hold_margin        5
set cts_setup_margin   10
set hold_buffer_percent 40

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
# The global router blocks a block's obstructions on the layer above its
# highest one when that layer is the top routing layer. With M7 on top, the
# slices' M6 blockage was copied to M7, and the ld_ and st_ buses found no
# vertical track over the slice columns (5,535 overflow). M8 is therefore
# named the top layer and given no capacity, so signals stay on M7 and
# below while M7 keeps its tracks over the slices.

set signal_layers      M2-M8
set clock_layers       M4-M7
set layer_adjustment   0.25

# Over the slices, M6 carries only the ld_ and st_ buses in straight runs
# along the bands and M7 their few jogs. The usual quarter held back there
# left a band three wires a routing cell, and 600 to 800 overflows at the
# die edges, so M6 and M7 keep all their tracks.
set layer_adjustments  {M8 1.0 M6 0.0 M7 0.0}
set route_iterations   30
set route_allow_congestion 0
set grt_setup_margin   5
