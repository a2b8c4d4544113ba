# ===========================================================================
# global_place.tcl  Timing-driven global placement
# ===========================================================================

source flow/scripts/platform.tcl
source flow/$::env(FLOW_LEVEL)/settings.tcl

read_corners $slow_corner $macro_libs
read_db $::env(FLOW_BUILD)/2_4_pdn.odb
read_sdc $sdc_file
set_parasitic_estimates
set_flow_dont_use

global_placement \
  -density $place_density \
  -timing_driven \
  -routability_driven \
  -pad_left 1 \
  -pad_right 1

estimate_parasitics -placement
report_worst_slack -max -digits 1

global_connect
write_stage 3_1_global_place
