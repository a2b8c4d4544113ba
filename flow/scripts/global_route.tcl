# ===========================================================================
# global_route.tcl  Global routing and repair on routed parasitics
# ===========================================================================

source flow/scripts/platform.tcl
source flow/$::env(FLOW_LEVEL)/settings.tcl
source flow/$::env(FLOW_LEVEL)/backend.tcl

read_corners $repair_corners $macro_libs
read_db $::env(FLOW_BUILD)/4_1_cts.odb
set_parasitic_estimates
set_flow_dont_use
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set reports $::env(FLOW_BUILD)/reports

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# A level may accept overflow that detailed routing can resolve; the
# reason stands with its setting
set congestion_args {}
if {$route_allow_congestion} {
  lappend congestion_args -allow_congestion
}

pin_access
global_route \
  -congestion_iterations $route_iterations \
  -congestion_report_file $reports/grt_congestion.rpt \
  -verbose {*}$congestion_args

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# ---------------------------------------------------------------------------
# Repair on global-route parasitics
# ---------------------------------------------------------------------------

set_placement_padding -global -left 1 -right 1
repair_design
global_route -start_incremental
detailed_placement -max_displacement $max_displacement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_design.rpt {*}$congestion_args

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $grt_setup_margin -repair_tns 100 -max_passes 20
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
global_route -start_incremental
detailed_placement -max_displacement $max_displacement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_timing.rpt {*}$congestion_args
check_placement -verbose

# ASAP7's technology LEF states no antenna rules and the kit has no diode
# cell, so the check stands in for repair.
check_antennas -report_file $reports/grt_antennas.rpt

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/grt_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/grt_hold.rpt
foreach corner $repair_corners {
  set ends_report $reports/grt_ends_$corner.rpt
  report_checks -path_delay min_max -scenes $corner -group_path_count 5 -format end -digits 1 > $ends_report
}
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1

if {[file exists flow/$::env(FLOW_LEVEL)/route_checks.tcl]} {
  source flow/$::env(FLOW_LEVEL)/route_checks.tcl
}

write_stage 5_1_grt
