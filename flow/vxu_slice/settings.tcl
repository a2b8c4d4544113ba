# ===========================================================================
# settings.tcl  Slice implementation settings by stage
# ===========================================================================

set design_name vxu_slice
set sdc_file    constraints/vxu_slice.sdc
set macro_lefs  [list $platform_dir/lef/fakeregfile_64x64.lef]
set macro_libs  [dict create \
  SS [list $lib_dir/fakeregfile_64x64.lib] \
  TT [list $lib_dir/fakeregfile_64x64.lib] \
  FF [list $lib_dir/fakeregfile_64x64.lib]]

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

set core_utilization   0.54
set aspect_ratio       1.5
set register_file      fakeregfile_64x64
set even_macros        *even*
set odd_macros         *odd*
set macro_pitch_grid   0.048
set macro_halo_pins    2.0
set macro_halo_edge    1.0
set min_pin_band       14.0
set max_layer          M6

# M6 bands left to the top, counted from the south edge
set band_period        9.6
set band_height        3.2
set band_offset        0.0

# Pins on the east edge; the pitch is in tracks
set pin_layer_column   M6
set pin_layer_band     M4
set pin_pitch_column   2
set pin_pitch_band     4
set pin_length         0.4
set pin_clearance      0.3
set clock_port         clk
set column_pins        {ldw_valid ldw_dst* ldw_emask* ldw_data* cg_en iss_* std_data*}
set band_pins          {rst_n mbist_* scan_en test_mode scan_in* scan_out*}

# ---------------------------------------------------------------------------
# Taps and power grid
# ---------------------------------------------------------------------------

set tap_distance       25
set rail_width         0.018
set m5_width           0.216
set m5_spacing         0.072
set m5_pitch           2.7
set m5_offset          0.3
set m6_width           0.288

# Each register file draws about 7 mW through its M4 rails, so the M5
# straps over it stand close. Between pairs they leave 0.216 um, where
# the column pins' wires drop from M6; 0.12 um left three of them short.
set macro_m5_width     0.216
set macro_m5_spacing   0.216
set macro_m5_pitch     0.864
set macro_m5_offset    0.1

# M6 strap centres within each band period
set m6_vdd_offset      4.0
set m6_vss_offset      8.0

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

set scan_chains        4
set unscanned_clocks   {}
set unscanned_flops    {stage[12]_reg$}
set scan_strip         5.0
set lockup_latch       DLLx1_ASAP7_75t_L

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

set max_displacement   {500 100}
set place_density      0.70
set setup_margin       0.0
set slow_corner        SS

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------

set cts_root_buffer    BUFx12f_ASAP7_75t_L
set cts_buffers        {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
