# ===========================================================================
# ci_checks.tcl  Constraints, macros and supplies of a placed level
# ===========================================================================

source flow/scripts/platform.tcl
source flow/$::env(FLOW_LEVEL)/settings.tcl

read_corners $slow_corner $macro_libs
read_db $::env(FLOW_DB)
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  puts "CHECK FAIL: $message"
  incr ::failures
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# Each mode is read in its own session by the caller.

set mode $::env(SDC_MODE)
if {$mode eq "flow"} {
  read_sdc $sdc_file
} else {
  read_sdc [file rootname $sdc_file].$mode.sdc
}

set report $::env(FLOW_BUILD)/reports/unconstrained_$mode.txt
check_setup -verbose -unconstrained_endpoints -no_clock > $report
set handle [open $report]
set lines [string trim [read $handle]]
close $handle
if {$lines ne ""} {
  fail "unconstrained or unclocked points in mode $mode (see $report)"
}

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "macro $name lies outside the die"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    fail "macro $name has orientation [$inst getOrient]"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
puts "macros checked: [llength $macros]"

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------

set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial]} {
      incr open_pins
      if {$open_pins <= 10} {
        puts "open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$open_pins} {
  fail "$open_pins supply pins are not on a supply net"
}
# Cells are not on rows yet, so the grid is checked on its own shapes
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "power grid of $net: $message"
  }
}

if {$failures} {
  puts "CHECK SUMMARY: $failures failures"
  exit 1
}
puts "CHECK SUMMARY: clean in mode $mode"
