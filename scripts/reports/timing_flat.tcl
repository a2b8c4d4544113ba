# ===========================================================================
# timing_flat.tcl  Timing report of the flat hierarchy
# ===========================================================================
# sta -exit with the variables of flat_timing.tcl and REPORT_FILE.

if {![info exists ::env(REPORT_FILE)]} {
  puts "REPORT FAIL: REPORT_FILE is not set"
  exit 1
}

# ---------------------------------------------------------------------------
# Flat design from the flat timing check
# ---------------------------------------------------------------------------
# flat_timing.tcl builds the design and then gives its verdict, ending the
# session on a miss. Its exit is turned into an error here. A miss after
# its first slack query is a verdict on a built design, and the report
# goes on; any earlier one means an input could not be read.

set flat_verdict "FLAT PASS"
set flat_timed 0
rename ::sta::worst_slack_cmd ::sta::flat_worst_slack_cmd
proc ::sta::worst_slack_cmd {args} {
  set ::flat_timed 1
  return [::sta::flat_worst_slack_cmd {*}$args]
}
rename exit flat_exit
proc exit {{status 0}} {
  set caller [expr {[info level] > 1 ? [info level -1] : ""}]
  if {[lindex $caller 0] eq "fail"} {
    set ::flat_verdict "FLAT FAIL: [lindex $caller 1]"
  } else {
    set ::flat_verdict "flat_timing.tcl ended with status $status"
  }
  return -code error $::flat_verdict
}

set built [expr {![catch {source scripts/flat_timing.tcl} message]}]

rename exit {}
rename flat_exit exit
rename ::sta::worst_slack_cmd {}
rename ::sta::flat_worst_slack_cmd ::sta::worst_slack_cmd

if {!$built && !$flat_timed} {
  puts "REPORT FAIL: the flat design was not built: $message"
  exit 1
}
if {!$built && ![string match "FLAT FAIL: *" $flat_verdict]} {
  puts "REPORT FAIL: flat_timing.tcl stopped: $message"
  exit 1
}
puts "REPORT_VERDICT $flat_verdict"

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

set report_file  $::env(REPORT_FILE)
set report_title [format "flat hierarchy  mode %s  corner %s  (%s with %s, %s with %s)" \
                    $::env(FLAT_MODE) $::env(FLAT_CORNER) \
                    [file normalize $::env(TOP_NETLIST)] [file normalize $::env(TOP_SPEF)] \
                    [file normalize $::env(SLICE_NETLIST)] [file normalize $::env(SLICE_SPEF)]]
set report_notes [list "Flat timing check: $flat_verdict"]
source scripts/reports/timing_report.tcl
