# ===========================================================================
# flat_timing.tcl  Timing and clock arrival across the whole hierarchy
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
  if {![file isfile $file]} {
    fail "missing $file"
  }
}
if {$flat_mode ni {func shift mbist}} {
  fail "unknown mode $flat_mode"
}

# The platform's corner lists are shared with the flow; plain sta lacks
# OpenROAD's message filter, which they call
if {[info commands suppress_message] eq ""} {
  proc suppress_message {args} {}
}
set ::env(FLOW_HOME) [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
source flow/scripts/platform.tcl

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

set macro_files [glob $lib_dir/fakeregfile_64x64.lib $lib_dir/fakeregfile_32x46.lib]
foreach file [concat [corner_libraries $flat_corner] $macro_files] {
  read_liberty $file
}

read_verilog $slice_netlist
read_verilog $top_netlist
if {![link_design vxu_top]} {
  fail "vxu_top does not link"
}
set slices [get_cells -quiet u_slice*]
if {[llength $slices] != 4} {
  fail "found [llength $slices] slice instances, expected 4"
}
foreach slice $slices {
  if {[get_property $slice ref_name] ne "vxu_slice" || [get_property $slice is_hierarchical] != 1} {
    fail "[get_full_name $slice] is not linked to the slice netlist"
  }
}

# ---------------------------------------------------------------------------
# Parasitics and constraints
# ---------------------------------------------------------------------------
# The top's parasitics are read again after its constraints, whose output
# loads are otherwise timed wrongly (as in the flow's final stage).

foreach slice $slices {
  set path [get_full_name $slice]
  if {[catch {read_spef -path $path $slice_spef} message]} {
    fail "slice SPEF on $path: $message"
  }
}
if {[catch {read_spef $top_spef} message]} {
  fail "top SPEF: $message"
}

set ::clock_tree_built 1
set sdc_mode $flat_mode
if {[catch {source constraints/vxu_top.sdc} message]} {
  fail "SDC: $message"
}
set_propagated_clock [all_clocks]
if {[catch {read_spef $top_spef} message]} {
  fail "top SPEF: $message"
}

# Drivers without parasitics. The clock tree's dummy loads and unread
# input ports drive no load, so their nets have none to annotate.
proc net_has_loads {driver} {
  if {[get_pins -quiet [get_full_name $driver]] ne ""} {
    set net [get_nets -quiet -of_objects $driver]
  } else {
    set net [get_nets -quiet [get_full_name $driver]]
  }
  if {$net eq "" || $net eq "NULL"} {
    return 0
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "input"} {
      return 1
    }
  }
  set port [get_ports -quiet [get_full_name $net]]
  return [expr {$port ne "" && [get_property $port direction] eq "output"}]
}

with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  if {$driver eq "" || [net_has_loads $driver]} {
    if {[incr unannotated] <= 10} {
      puts "unannotated driver: $name"
    }
  }
}
puts [format "flat_unannotated_drivers %-5s %s %d" $flat_mode $flat_corner $unannotated]

# The slice's own MBIST select is held in each copy, as its SDC holds it;
# the flops have only QN, so the case value is the inverse of the select
foreach slice $slices {
  set path [get_full_name $slice]
  set select [get_pins -quiet -of_objects [get_cells -quiet $path/*mbist.mbist_sel*] -filter "direction == output"]
  if {[llength $select] != 1} {
    fail "found [llength $select] MBIST select outputs in $path"
  }
  if {$flat_mode eq "func"} {
    set_case_analysis 1 $select
  } elseif {$flat_mode eq "mbist"} {
    set_case_analysis 0 $select
  }
}

# ---------------------------------------------------------------------------
# Slack
# ---------------------------------------------------------------------------

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "flat_setup_slack_ps %-5s %s %8.1f" $flat_mode $flat_corner $setup]
puts [format "flat_hold_slack_ps  %-5s %s %8.1f" $flat_mode $flat_corner $hold]
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end

# ---------------------------------------------------------------------------
# Clock insertion delay at the registers
# ---------------------------------------------------------------------------
# The insertion delay of a register is the late arrival of the rising clk
# edge at its clock pin. No limit on the spread between the top's and the
# slices' registers is stated, so the figures are reported and the check
# fails only when a group has no register with a clock arrival. A register
# whose clock the mode's constants stop has no arrival and is counted
# apart.

set stopped 0
set groups [dict create top {}]
foreach slice $slices {
  dict set groups [get_full_name $slice] {}
}
foreach pin [get_pins [all_registers -clock clk -clock_pins -edge_triggered]] {
  set name [get_full_name $pin]
  set group top
  if {[regexp {^(u_slice\d)/} $name -> slice]} {
    set group $slice
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || $arrival < -1e6 || $arrival > 1e6} {
    incr stopped
    continue
  }
  dict lappend groups $group $arrival
}
puts [format "flat_clock_stopped_registers %-5s %s %d" $flat_mode $flat_corner $stopped]

set slice_arrivals {}
dict for {group arrivals} $groups {
  if {![llength $arrivals]} {
    fail "no register clocked by clk in $group"
  }
  set low  [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  dict set summary $group [list $low $high $mean]
  puts [format "flat_clock_insertion_ps %-5s %s %-8s min %6.1f max %6.1f mean %6.1f registers %d" \
          $flat_mode $flat_corner $group $low $high $mean [llength $arrivals]]
  if {$group ne "top"} {
    lappend slice_arrivals {*}$arrivals
  }
}

lassign [dict get $summary top] top_low top_high top_mean
set slice_low  [tcl::mathfunc::min {*}$slice_arrivals]
set slice_high [tcl::mathfunc::max {*}$slice_arrivals]
set slice_mean [expr {[tcl::mathop::+ {*}$slice_arrivals] / [llength $slice_arrivals]}]
set worst [expr {max($slice_high - $top_low, $top_high - $slice_low)}]
puts [format "flat_clock_skew_ps      %-5s %s top-slices mean %6.1f worst %6.1f" \
        $flat_mode $flat_corner [expr {$slice_mean - $top_mean}] $worst]

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

if {$unannotated > 0} {
  fail "$unannotated drivers have no parasitics"
}
if {$setup < 0 || $hold < 0} {
  report_checks -path_delay min_max -fields {slew cap} -digits 1
  fail "negative slack in mode $flat_mode at $flat_corner"
}
puts "FLAT PASS $flat_mode $flat_corner"
