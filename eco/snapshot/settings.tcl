# ===========================================================================
# settings.tcl  Counter snapshot ECO settings by stage
# ===========================================================================

# ---------------------------------------------------------------------------
# Netlist patch
# ---------------------------------------------------------------------------

set eco_prefix         snap

# New sinks of a port clock take the clock net of a sink of the same kind
# beside the counters or the register port, so that they see its latency.
# The snapshot gate takes the net of the counters' own gates.
set eco_clock_sources {
  clk,gate     {u_counters.g_count[0].u_low_icg.u_icg}
  clk,flop     {u_counters.clear_seen[0]$_SDFF_PN0_}
  reg_clk,flop {u_regs.cnt_clear[0]$_SDFF_PN0_}
}

# Inputs that reach their loads through a buffer tree: new pins take
# buffers of their own below the nearest leaf net of that tree
set eco_tree_ports     {scan_en test_mode}
set eco_port_buffer    BUFx4_ASAP7_75t_R

# An input that release 1.0 left unread gets this buffer at its pin
set eco_input_buffer   BUFx2_ASAP7_75t_R

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
# New cells start at the mean of the pins they connect to, and are then
# legalized with every other cell locked.

set eco_place_passes   8
set eco_displacement   {40 20}

# ---------------------------------------------------------------------------
# Clock tree below the new gate
# ---------------------------------------------------------------------------
# As the tree builder did for the counters' gates: a root buffer at the gate
# and one leaf buffer for each group of registers.

set eco_tree_buffer    BUFx12f_ASAP7_75t_L
set eco_tree_cluster   24

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
# The router is held to the top's layers as in the release stages

set eco_route_report   drc
