# ===========================================================================
# final.tcl  Fill, final views, parasitics and sign-off reports
# ===========================================================================

source flow/scripts/platform.tcl
source flow/$::env(FLOW_LEVEL)/settings.tcl
source flow/$::env(FLOW_LEVEL)/backend.tcl

read_corners $repair_corners $macro_libs
# A level with ECO stages is finished from the last one's output
set routed_stage 5_2_route
if {[file exists flow/$::env(FLOW_LEVEL)/eco.tcl]} {
  set routed_stage 5_3_eco
}
if {[file exists flow/$::env(FLOW_LEVEL)/setup_eco.tcl]} {
  set routed_stage 5_4_setup
}
read_db $::env(FLOW_BUILD)/$routed_stage.odb
set_parasitic_estimates

set build   $::env(FLOW_BUILD)
set reports $build/reports

# ---------------------------------------------------------------------------
# Fill and supplies
# ---------------------------------------------------------------------------

# Every flavour's fillers, so that each Vt implant meets its own kind
set fillers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_SPACER" && [string match FILLER* [$master getName]]} {
      lappend fillers [$master getName]
    }
  }
}
filler_placement $fillers
check_placement -verbose
global_connect

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------
# Written ahead of extraction, which drops the router's patches.

write_stage final
write_def $build/final.def
write_verilog $build/final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/final.spef

# ---------------------------------------------------------------------------
# Timing on extracted parasitics
# ---------------------------------------------------------------------------
# Each corner reads the parasitics for itself; read once for all, the fast
# corner's hold is off by several ps. They are read again after the
# constraints, whose output load is otherwise timed wrongly.

foreach corner $repair_corners {
  read_spef -corner $corner $build/final.spef
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
foreach corner $repair_corners {
  read_spef -corner $corner $build/final.spef
}

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/final_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/final_hold.rpt
foreach corner $repair_corners {
  set ends_report $reports/final_ends_$corner.rpt
  report_checks -path_delay min_max -scenes $corner -group_path_count 5 -format end -digits 1 > $ends_report
  set skew_report $reports/final_skew_$corner.rpt
  report_clock_skew -scenes $corner -digits 1 > $skew_report
  puts [format "mean clock arrival at %s: %.1f ps" $corner [mean_clock_arrival clk $corner]]
}
report_clock_latency -digits 1 > $reports/final_latency.rpt
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1

if {[file exists flow/$::env(FLOW_LEVEL)/route_checks.tcl]} {
  source flow/$::env(FLOW_LEVEL)/route_checks.tcl
}
