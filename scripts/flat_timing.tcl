# ===========================================================================
# flat_timing.tcl  Timing of the whole hierarchy, one mode and corner
# ===========================================================================
# sta -exit scripts/flat_timing.tcl with FLAT_MODE (func, shift, mbist),
# FLAT_CORNER (SS, TT, FF), SLICE_NETLIST, SLICE_SPEF, TOP_NETLIST, TOP_SPEF.

proc fail {message} {
  puts "FLAT FAIL: $message"
  exit 1
}

foreach name {FLAT_MODE FLAT_CORNER SLICE_NETLIST SLICE_SPEF TOP_NETLIST TOP_SPEF} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
  set [string tolower $name] $::env($name)
}
foreach file [list $slice_netlist $slice_spef $top_netlist $top_spef] {
  if {![file exists $file]} {
    fail "missing $file"
  }
}

# The platform's corner lists are shared with the flow; plain sta lacks
# OpenROAD's message filter, which they call
if {[info commands suppress_message] eq ""} {
  proc suppress_message {args} {}
}
set ::env(FLOW_HOME) [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
source flow/scripts/platform.tcl

# Cells and macros at this corner alone
set macro_files [glob $lib_dir/fakeregfile_64x64.lib $lib_dir/fakeregfile_32x46.lib]
foreach file [concat [corner_libraries $flat_corner] $macro_files] {
  read_liberty $file
}

# Both netlists, linked as one design
read_verilog $slice_netlist
read_verilog $top_netlist
link_design vxu_top
set slices [get_cells u_slice*]
if {[llength $slices] != 4} {
  fail "found [llength $slices] slice instances, expected 4"
}

# Parasitics of the top and of each slice copy
if {[catch {read_spef $top_spef} message]} {
  fail "top SPEF: $message"
}
foreach slice $slices {
  set path [get_full_name $slice]
  if {[catch {read_spef -path $path $slice_spef} message]} {
    fail "slice SPEF on $path: $message"
  }
}

# Constraints of the mode, with the clock trees built
set ::clock_tree_built 1
set sdc_mode $flat_mode
if {[catch {source constraints/vxu_top.sdc} message]} {
  fail "SDC: $message"
}
set_propagated_clock [all_clocks]

# Slack over the whole hierarchy
set setup [sta::worst_slack_cmd max]
set hold  [sta::worst_slack_cmd min]
puts [format "flat_setup_slack_ps %s %s %.1f" $flat_mode $flat_corner $setup]
puts [format "flat_hold_slack_ps %s %s %.1f" $flat_mode $flat_corner $hold]
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end

if {$setup < 0 || $hold < 0} {
  report_checks -path_delay min_max -fields {slew cap} -digits 1
  fail "negative slack in mode $flat_mode at $flat_corner"
}
puts "FLAT PASS $flat_mode $flat_corner"
