# ===========================================================================
# power_level.tcl  Standard-cell power of one level per activity dump
# ===========================================================================
# power_ratio.py passes the level, database, parasitics and runs through
# the environment, each run as {name dump scope}.

source flow/scripts/platform.tcl
source flow/$::env(POWER_LEVEL)/settings.tcl

# ---------------------------------------------------------------------------
# Views and parasitics at the typical corner
# ---------------------------------------------------------------------------

read_corners TT $macro_libs
read_db $::env(POWER_DB)
set sdc_mode func
source constraints/$::env(POWER_LEVEL).sdc

if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  report_parasitic_annotation
  puts "POWER_PARASITICS spef"
} else {
  set_parasitic_estimates
  estimate_parasitics -placement
  puts "POWER_PARASITICS estimated"
}

set scene [lindex [sta::scenes] 0]
set blocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks [sta::find_instance [$inst getName]]
  }
}
puts "POWER_BLOCKS [llength $blocks]"

# ---------------------------------------------------------------------------
# One report per dump
# ---------------------------------------------------------------------------

foreach run $::env(POWER_RUNS) {
  lassign $run name dump scope
  read_vcd -scope $scope $dump
  report_activity_annotation

  # Total less every macro and hardened block, whatever group it falls in
  set total [lindex [sta::design_power $scene] 3]
  set block_power 0.0
  foreach inst $blocks {
    set block_power [expr {$block_power + [lindex [sta::instance_power $inst $scene] 3]}]
  }
  puts [format "POWER_RESULT %s total_w %.6e blocks_w %.6e cells_w %.6e" \
          $name $total $block_power [expr {$total - $block_power}]]
}
