# ===========================================================================
# detail_route.tcl  Detailed routing on the global-route guides
# ===========================================================================

source flow/scripts/platform.tcl
source flow/$::env(FLOW_LEVEL)/settings.tcl
source flow/$::env(FLOW_LEVEL)/backend.tcl

read_db $::env(FLOW_BUILD)/5_1_grt.odb
set reports $::env(FLOW_BUILD)/reports

set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route \
  -output_drc $reports/route_drc.rpt \
  -verbose 1

check_antennas -report_file $reports/route_antennas.rpt
report_design_area

write_stage 5_2_route
