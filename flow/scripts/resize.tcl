# ===========================================================================
# resize.tcl  Port buffers, electrical repair and tie cells
# ===========================================================================

source flow/scripts/platform.tcl
source flow/$::env(FLOW_LEVEL)/settings.tcl

read_corners $slow_corner $macro_libs
read_db $::env(FLOW_BUILD)/3_2_scan_stitch.odb
read_sdc $sdc_file
set_parasitic_estimates
set_flow_dont_use

estimate_parasitics -placement

buffer_ports -inputs -outputs
repair_design

set tie_low  [lindex [get_lib_pins TIELOx1_ASAP7_75t_L/L] 0]
set tie_high [lindex [get_lib_pins TIEHIx1_ASAP7_75t_L/H] 0]
repair_tie_fanout -separation 2 $tie_low
repair_tie_fanout -separation 2 $tie_high

report_design_area
global_connect
write_stage 3_3_resize
