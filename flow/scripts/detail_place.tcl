# ===========================================================================
# detail_place.tcl  Legal placement and setup repair at the slow corner
# ===========================================================================

source flow/scripts/platform.tcl
source flow/$::env(FLOW_LEVEL)/settings.tcl

read_corners $slow_corner $macro_libs
read_db $::env(FLOW_BUILD)/3_3_resize.odb
read_sdc $sdc_file
set_parasitic_estimates
set_flow_dont_use

set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement $max_displacement
optimize_mirroring

estimate_parasitics -placement
# The scan-enable tree from repair_design is deep; a full TNS pass reaches
# its last endpoints, where gain buffering would cost 13% of area.
repair_timing -setup -setup_margin $setup_margin -sequence "unbuffer,sizeup,swap,buffer,clone,split" \
  -repair_tns 100 -max_passes 20

detailed_placement -max_displacement $max_displacement
check_placement -verbose

estimate_parasitics -placement
set reports $::env(FLOW_BUILD)/reports
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end -digits 1 > $reports/place_setup_ends.rpt
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1

global_connect
write_stage 3_4_place
