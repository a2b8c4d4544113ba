# ===========================================================================
# timing_level.tcl  Timing report of one routed level, mode and corner
# ===========================================================================
# openroad -exit with REPORT_LEVEL, REPORT_DB, REPORT_SPEF, REPORT_MODE,
# REPORT_CORNER, REPORT_SDC, REPORT_VARS and REPORT_FILE; timing.py sets them.

foreach name {REPORT_LEVEL REPORT_DB REPORT_SPEF REPORT_MODE REPORT_CORNER REPORT_SDC REPORT_VARS REPORT_FILE} {
  if {![info exists ::env($name)]} {
    puts "REPORT FAIL: $name is not set"
    exit 1
  }
}
foreach file [concat $::env(REPORT_DB) $::env(REPORT_SPEF) $::env(REPORT_SDC)] {
  if {![file isfile $file]} {
    puts "REPORT FAIL: cannot read $file"
    exit 1
  }
}
set level $::env(REPORT_LEVEL)

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

# The top's settings find the slice's abstract beside its own build folder
set ::env(FLOW_BUILD) [file dirname [file normalize $::env(REPORT_DB)]]
source flow/scripts/platform.tcl
source flow/$level/settings.tcl
set corner $::env(REPORT_CORNER)
foreach file [dict get $macro_libs $corner] {
  if {![file isfile $file]} {
    puts "REPORT FAIL: cannot read $file"
    exit 1
  }
}
read_corners $corner $macro_libs
read_db $::env(REPORT_DB)

# ---------------------------------------------------------------------------
# Constraints and parasitics
# ---------------------------------------------------------------------------
# The constraints are read twice, as in the flat timing check. The first
# pass, with ideal clocks, sets the port loads before the parasitics are
# read, because a load that changes after read_spef drops the parasitics
# of that port's net. It also sets the case values that the clock gates
# below are checked against.

dict for {name value} $::env(REPORT_VARS) {
  set ::$name $value
  set ::env($name) $value
}
foreach file $::env(REPORT_SDC) {
  source $file
}
read_spef $::env(REPORT_SPEF)

# A clock gate whose enable the mode holds at 1 keeps only its conditional
# falling arc in the timer, and no rising edge reaches the registers behind
# it. The constant pin is taken off its net, which leaves the gate's clock
# arc unconditional; a gate held open has no enable timing to check.
set opened 0
foreach gate [get_cells -quiet -hierarchical -filter {ref_name =~ ICGx*} *] {
  foreach port {ENA SE} {
    set pin [get_pins [get_full_name $gate]/$port]
    if {[sta::pin_sim_logic_value $pin] eq "1"} {
      disconnect_pin [get_full_name [get_nets -of_objects $pin]] $pin
      incr opened
    }
  }
}

# Second pass with the built tree, port delays from the mean arrival
set ::clock_tree_built 1
foreach file $::env(REPORT_SDC) {
  source $file
}
set_propagated_clock [all_clocks]

with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  puts "REPORT FAIL: unparsed annotation report"
  exit 1
}
set report_notes [list "Drivers left without parasitics, unloaded ones included: $unannotated" \
                        "Clock gate enables held at 1 and taken off their nets: $opened"]

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

set report_file  $::env(REPORT_FILE)
set report_title [format "%s  mode %s  corner %s  (%s, %s)" $level $::env(REPORT_MODE) $corner \
                    [file normalize $::env(REPORT_DB)] [file normalize $::env(REPORT_SPEF)]]
source scripts/reports/timing_report.tcl
