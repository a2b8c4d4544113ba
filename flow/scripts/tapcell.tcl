# ===========================================================================
# tapcell.tcl  Well taps and end caps
# ===========================================================================

source flow/scripts/platform.tcl
source flow/$::env(FLOW_LEVEL)/settings.tcl

read_db $::env(FLOW_BUILD)/2_2_scan_swap.odb

tapcell \
  -distance       $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master  $tap_master \
  -halo_width_x   $macro_halo_pins \
  -halo_width_y   $macro_halo_edge

write_stage 2_3_tapcell
