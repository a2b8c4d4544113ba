# ===========================================================================
# settings.tcl  Cluster top implementation settings by stage
# ===========================================================================

set design_name vxu_top
set sdc_file    constraints/vxu_top.sdc
set slice_views $::env(FLOW_BUILD)/../slice_flow/abstract
set macro_lefs  [list \
  $platform_dir/lef/fakeregfile_32x46.lef \
  $platform_dir/lef/fakeregfile_64x64.lef \
  $slice_views/vxu_slice.lef]
set macro_libs  [dict create]
foreach corner {SS TT FF} {
  dict set macro_libs $corner [list \
    $lib_dir/fakeregfile_32x46.lib \
    $lib_dir/fakeregfile_64x64.lib \
    $slice_views/vxu_slice_$corner.lib]
}

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

set slice_master       vxu_slice
set load_buffer        fakeregfile_64x64
set payload            fakeregfile_32x46
# The outline stays as delivered, so that pins and bumps stay where the
# chip has them, and the spine must hold its cells within it
set die_width          182.034
set max_spine_utilization 0.55
set max_channel        10.0
set min_channel        5.0
set macro_pitch_grid   0.048
set macro_halo_pins    2.0
set macro_halo_edge    1.0
set slice_gap          2.0
set max_layer          M7

# Pins: ld_ and st_ cross the slice columns in their M6 bands, the rest
# leave through the spine's north and south edges
set band_controls_west {ld_valid ld_ready ld_dst* ld_emask*}
set band_controls_east {st_valid st_stid* st_rob*}
set slice_count        4
set slice_share        64
set north_pins         {disp_* cmpl_*}
set south_pins         {clk reg_clk rst_n reg_rst_n tck trst_n tms tdi tdo scan_en test_mode scan_in* scan_out* s_axi_*}
set pin_layer_band     M6
set pin_layer_edge     M5
set pin_pitch_band     3
set pin_pitch_edge     3
set pin_length         0.4
set pin_clearance      0.3
set edge_pin_strap_gap 0.1

# Band pins stand only in the global router's cells (0.57 um from the die
# origin) that lie wholly inside a band. A cell that straddles the band
# edge counts the slice's M6 blockage and has no room for a pin's wire.
# At two tracks apart, five pins a cell forced jogs on M7 at the die edge.
set route_cell         0.57
set band_pin_clearance 0.064

# ---------------------------------------------------------------------------
# Taps and power grid
# ---------------------------------------------------------------------------

set tap_distance       25
set rail_width         0.018
set m5_width           0.12
set m5_spacing         0.072
set m5_pitch           5.4
set m5_offset          0.3

# Each register file draws about 7 mW through its M4 rails, so the M5
# straps over it stand close, with 0.216 um between pairs for signals
set macro_m5_width     0.216
set macro_m5_spacing   0.216
set macro_m5_pitch     0.864
set macro_m5_offset    0.1
set macro_m6_width     0.288
set macro_m6_pitch     2.4
set macro_m6_offset    0.5

# M7 pairs every 5.4 um, and over the slices a set of their own
set m7_width           0.544
set m7_pitch           5.4
set m7_offset          2.0
set slice_m7_offset    2.6

# M6 strap centres within each band period of the slices
set m6_width           0.288
set m6_vdd_offset      4.0
set m6_vss_offset      8.0

# M8 and M9 mesh, VDD and VSS alternating 3 um apart. Straps of 1 um or
# longer need 1 um between them in the deck, and 2 um is the widest strap.
set mesh_width         2.0
set mesh_pitch         6.0
set m8_vdd_centre      3.0
set m9_vdd_centre      4.0

# Bump arrays at a 50 um pitch with 16 um pads, VDD and VSS offset by
# 25 um in both directions and centred on the die (bump_sources.py)
set bump_pitch         50.0
set bump_pad           16.0
set vdd_bump           {16.0 36.0}
set vss_bump           {41.0 11.0}

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

set scan_chains        6
set unscanned_clocks   {tck}
set unscanned_flops    {stage[12]_reg$}
set scan_strip         5.0
set lockup_latch       DLLx1_ASAP7_75t_L

# Chains walk the clock-gate branches one at a time, in bands of 20 um.
# Stitched by strip alone, 1,231 of the links that needed hold buffers
# joined two branches.
set scan_by_branch     1
set scan_branch_band   20.0

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

# Port buffers start at pins beyond the slices and legalize into the spine
set max_displacement   {2000 200}
set place_density      0.65
set setup_margin       0.0
set slow_corner        SS
