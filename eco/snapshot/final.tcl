# ===========================================================================
# final.tcl  Fill, views and parasitics of the ECO top
# ===========================================================================

source flow/scripts/platform.tcl
source flow/vxu_top/settings.tcl
source flow/vxu_top/backend.tcl

set build   $::env(FLOW_BUILD)
set reports $build/reports

read_corners $repair_corners $macro_libs
read_db $::env(ECO_INPUT)

# ---------------------------------------------------------------------------
# Fill and supplies
# ---------------------------------------------------------------------------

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
# Views and parasitics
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
  report_checks -path_delay min_max -scenes $corner -group_path_count 5 -format end -digits 1 \
    > $reports/final_ends_$corner.rpt
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
