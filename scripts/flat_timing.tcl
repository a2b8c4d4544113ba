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
set started [clock seconds]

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
# Mode constants
# ---------------------------------------------------------------------------

# The top's constraints are read twice. This first pass, with ideal
# clocks, sets the port loads before any parasitics are read, because a
# load that changes after read_spef drops the parasitics of that port's
# net.
set sdc_mode $flat_mode
if {[catch {source constraints/vxu_top.sdc} message]} {
  fail "SDC: $message"
}

# The slice's own MBIST select is held in each copy, as its SDC holds it.
# The flops have only QN, so the func value is the inverse of the select.
# The mbist value goes on the memory wrappers' select pins, found by the
# query that both SDCs define, and leaves the clock-gate enables free.
foreach slice $slices {
  set path [get_full_name $slice]
  set select [get_pins -quiet -of_objects [get_cells -quiet $path/*mbist.mbist_sel*] -filter "direction == output"]
  if {[llength $select] != 1} {
    fail "found [llength $select] MBIST select outputs in $path"
  }
  if {$flat_mode eq "func"} {
    set_case_analysis 1 $select
  } elseif {$flat_mode eq "mbist"} {
    if {[catch {mbist_wrapper_selects $select 1} wrapper_selects]} {
      fail "MBIST select in $path: $wrapper_selects"
    }
    foreach {pin value} $wrapper_selects {
      set_case_analysis $value $pin
    }
  }
}

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
# Each slice copy joins its half of every boundary net to the top's half
# at the slice pin, so the top's SPEF must be read first: reading it later
# would replace those nets with the top's half alone. Each SPEF is read
# exactly once, since a second read of a slice adds its capacitors again.

if {[catch {read_spef $top_spef} message]} {
  fail "top SPEF: $message"
}
foreach slice $slices {
  set path [get_full_name $slice]
  if {[catch {read_spef -path $path $slice_spef} message]} {
    fail "slice SPEF on $path: $message"
  }
}

# Second pass with the built tree. Port delays count from the mean clock
# arrival at the top's own flops, as in the top's sign-off, where the
# slices and the macros are views and stay out of the mean. Their clock
# pins are held at 0 while the constraints are read, and released after.
set outside_mean {}
foreach pin [get_pins [all_registers -clock_pins]] {
  set cell [get_cells -of_objects $pin]
  if {[string match u_slice* [get_full_name $pin]] || [string match fakeregfile* [get_property $cell ref_name]]} {
    lappend outside_mean $pin
  }
}
set_case_analysis 0 $outside_mean
set ::clock_tree_built 1
if {[catch {source constraints/vxu_top.sdc} message]} {
  fail "SDC: $message"
}
unset_case_analysis $outside_mean
set_propagated_clock [all_clocks]
foreach key [lsort [array names ::clock_arrival::chosen]] {
  regexp {^([^,]+),(.*)$} $key -> clock pin
  puts "port delay reference of $clock: $pin"
}

# ---------------------------------------------------------------------------
# Annotation
# ---------------------------------------------------------------------------
# A driver is unannotated when its net has no parasitics, and partial when
# some of its loads are not reached through the net's resistors from it.
# A boundary net whose slice half or top half is missing is partial. The
# clock tree's dummy loads and unread input ports drive no load and are
# left out.

proc connected_pins {driver} {
  set pins {}
  set iterator [$driver connected_pin_iterator]
  while {[$iterator has_next]} {
    lappend pins [$iterator next]
  }
  $iterator finish
  return $pins
}

proc drives_load {driver} {
  foreach pin [connected_pins $driver] {
    if {[$pin is_load] && ([$pin is_leaf] || [$pin is_top_level_port])} {
      return 1
    }
  }
  return 0
}

proc crosses_boundary {driver} {
  foreach pin [connected_pins $driver] {
    if {[$pin is_hierarchical]} {
      return 1
    }
  }
  return 0
}

proc find_driver {name} {
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set port [get_ports -quiet $name]
    if {$port ne ""} {
      set driver [sta::get_port_pin $port]
    }
  }
  if {$driver eq ""} {
    fail "annotation report names $name, which is neither a pin nor a port"
  }
  return $driver
}

with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set section ""
set unannotated {}
set partial {}
set expected [dict create]
foreach line [split $annotation "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    set section unannotated
    dict set expected unannotated $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    set section partial
    dict set expected partial $count
  } elseif {[regexp {^  (\S+)$} $line -> name] && $section eq "partial" && [llength $partial]} {
    # A load that the driver above does not reach
    continue
  } elseif {[regexp {^ (\S+)$} $line -> name] && $section ne ""} {
    lappend $section $name
  } else {
    fail "unparsed line in the annotation report: $line"
  }
}
foreach section {unannotated partial} {
  if {![dict exists $expected $section] || [dict get $expected $section] != [llength [set $section]]} {
    fail "annotation report lists [llength [set $section]] $section drivers, not the count it gives"
  }
}

set missing 0
set unloaded 0
set boundary 0
set listed 0
foreach name $unannotated {
  set driver [find_driver $name]
  if {![drives_load $driver]} {
    incr unloaded
    continue
  }
  incr missing
  set kind "unannotated driver"
  if {[crosses_boundary $driver]} {
    incr boundary
    set kind "unannotated boundary net driver"
  }
  if {[incr listed] <= 20} {
    puts "$kind: $name"
  }
}
foreach name $partial {
  set kind "partial driver"
  if {[crosses_boundary [find_driver $name]]} {
    incr boundary
    set kind "partial boundary net driver"
  }
  if {[incr listed] <= 20} {
    puts "$kind: $name"
  }
}
puts [format "flat_unannotated_drivers %-5s %s %d (and %d without loads)" $flat_mode $flat_corner $missing $unloaded]
puts [format "flat_partial_drivers %-5s %s %d" $flat_mode $flat_corner [llength $partial]]
puts [format "flat_boundary_nets_unannotated %-5s %s %d" $flat_mode $flat_corner $boundary]

# ---------------------------------------------------------------------------
# Slack
# ---------------------------------------------------------------------------

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "flat_setup_slack_ps %-5s %s %8.1f  endpoints missing %d" $flat_mode $flat_corner $setup \
        [sta::endpoint_violation_count max]]
puts [format "flat_hold_slack_ps  %-5s %s %8.1f  endpoints missing %d" $flat_mode $flat_corner $hold \
        [sta::endpoint_violation_count min]]
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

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
# Paths inside and across the slices
# ---------------------------------------------------------------------------

# Worst path of a kind, as slack and end points
proc worst_path {args} {
  set worst ""
  foreach end [find_timing_paths {*}$args -group_path_count 1] {
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
  }
  return $worst
}

# Hold inside each slice copy, launched and captured by its own cells, and
# both checks on the paths through its pins
foreach slice $slices {
  set path [get_full_name $slice]
  set cells [get_cells $path/*]
  set inside [worst_path -path_delay min -from $cells -to $cells]
  if {$inside eq ""} {
    fail "no timed path inside $path"
  }
  puts [format "flat_slice_hold_slack_ps %-5s %s %-8s %8.1f  %s to %s" $flat_mode $flat_corner $path {*}$inside]
  foreach {check delay} {setup max hold min} {
    set across [worst_path -path_delay $delay -through [get_pins $path/*]]
    if {$across eq ""} {
      fail "no timed path through the pins of $path"
    }
    puts [format "flat_boundary_${check}_slack_ps %-5s %s %-8s %8.1f  %s to %s" $flat_mode $flat_corner $path {*}$across]
  }
}

puts [format "flat_run_seconds %-5s %s %d" $flat_mode $flat_corner [expr {[clock seconds] - $started}]]

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

if {$boundary > 0} {
  fail "nets across a slice boundary without parasitics on both sides: $boundary"
}
if {$missing > 0 || [llength $partial] > 0} {
  fail "drivers without parasitics: $missing, drivers that reach some loads without them: [llength $partial]"
}
if {$setup < 0 || $hold < 0} {
  report_checks -path_delay min_max -fields {slew cap} -digits 1
  fail "negative slack in mode $flat_mode at $flat_corner"
}
puts "FLAT PASS $flat_mode $flat_corner"
