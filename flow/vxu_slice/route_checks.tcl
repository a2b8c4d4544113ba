# ===========================================================================
# route_checks.tcl  M6 use over the register-file columns
# ===========================================================================

# A column's free M6 tracks are those outside the bands left to the top and
# the supply straps. Each route guide on M6 takes one track over the length
# that it crosses the column.

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set m6    [$tech findLayer M6]

set columns {}
foreach {side pattern} [list even $even_macros odd $odd_macros] {
  set box {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match $pattern [$inst getName]]} continue
    set bbox [$inst getBBox]
    set edges [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    if {$box eq ""} {
      set box $edges
    } else {
      set box [list [expr {min([lindex $box 0], [lindex $edges 0])}] [expr {min([lindex $box 1], [lindex $edges 1])}] \
                    [expr {max([lindex $box 2], [lindex $edges 2])}] [expr {max([lindex $box 3], [lindex $edges 3])}]]
    }
  }
  dict set columns $side $box
}

set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m6} {
    lappend blocked [list [$box yMin] [$box yMax]]
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $m6} {
        lappend blocked [list [$box yMin] [$box yMax]]
      }
    }
  }
}

set grid [$block findTrackGrid $m6]
set report [open $::env(FLOW_BUILD)/reports/m6_columns.rpt w]
puts $report [format "%-6s %10s %10s %12s %12s %8s" column width_um free_tracks used_um capacity_um use_pct]
dict for {side box} $columns {
  lassign $box x0 y0 x1 y1
  set free 0
  foreach y [$grid getGridY] {
    if {$y < $y0 || $y > $y1} continue
    set clear 1
    foreach span $blocked {
      if {$y >= [lindex $span 0] && $y <= [lindex $span 1]} {
        set clear 0
        break
      }
    }
    incr free $clear
  }
  set used 0
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      if {[$guide getLayer] ne $m6} continue
      set gbox [$guide getBox]
      set overlap_x [expr {min($x1, [$gbox xMax]) - max($x0, [$gbox xMin])}]
      set overlap_y [expr {min($y1, [$gbox yMax]) - max($y0, [$gbox yMin])}]
      if {$overlap_x > 0 && $overlap_y > 0} {
        set used [expr {$used + $overlap_x}]
      }
    }
  }
  set capacity [expr {double($free) * ($x1 - $x0)}]
  puts $report [format "%-6s %10.2f %10d %12.1f %12.1f %8.1f" $side [um [expr {$x1 - $x0}]] $free \
    [um $used] [um $capacity] [expr {$capacity > 0 ? 100.0 * $used / $capacity : 0.0}]]
}
close $report
puts [exec cat $::env(FLOW_BUILD)/reports/m6_columns.rpt]
