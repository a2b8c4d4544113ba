# ===========================================================================
# cts.tcl  Clock tree, post-tree constraints and timing repair
# ===========================================================================

source flow/scripts/platform.tcl
source flow/$::env(FLOW_LEVEL)/settings.tcl
source flow/$::env(FLOW_LEVEL)/backend.tcl

read_corners $repair_corners $macro_libs
read_db $::env(FLOW_BUILD)/3_4_place.odb
read_sdc $sdc_file
set_parasitic_estimates
set_flow_dont_use

set block   [ord::get_db_block]
set reports $::env(FLOW_BUILD)/reports

# ---------------------------------------------------------------------------
# Macro clock pins off the tree
# ---------------------------------------------------------------------------
# The tree builder would put the register-file macros on a tree of their
# own, clocked well before the flops around them. Their clock pins are
# taken off here and hung on the register tree once it is built.

set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin $macro_clock_pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lappend macro_clocks [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "macro clock pins taken off the tree: [llength $macro_clocks]"

# ---------------------------------------------------------------------------
# Tree
# ---------------------------------------------------------------------------

if {[file exists flow/$::env(FLOW_LEVEL)/clock_sinks.tcl]} {
  source flow/$::env(FLOW_LEVEL)/clock_sinks.tcl
}

clock_tree_synthesis \
  -root_buf $tree_root_buffer \
  -buf_list $tree_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $tree_cluster_size \
  -sink_clustering_max_diameter $tree_cluster_span \
  -apply_ndr none

# ---------------------------------------------------------------------------
# Macro clock pins back on the register tree
# ---------------------------------------------------------------------------
# Each macro takes the net of its own clock's buffer tree whose arrival at
# the slow corner lies nearest the registers' mean less the macro advance,
# with a small cost for distance. Clocking the macros ahead of the flops
# covers most of their 50 ps input hold without hold buffers.

proc tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets {*}[tree_nets [$output getNet]]
      }
    }
  }
  return $nets
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Arrival of the clock's rising edge at a pin; empty where none is timed
proc slow_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrivals clk $::slow_corner]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $arrivals clk $::slow_corner]]
}

# The candidate net whose arrival plus the local buffer's delay is nearest
# the target, with a cost for distance from the pins
proc nearest_tree_net {candidates x y target delay} {
  set best {}
  foreach candidate $candidates {
    lassign $candidate net arrival location
    lassign $location lx ly
    set distance [um [expr {abs($lx - $x) + abs($ly - $y)}]]
    set cost [expr {abs($arrival + $delay - $target) + $::macro_distance_cost * $distance}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $net $arrival $distance]
    }
  }
  return [lrange $best 1 end]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
set register_mean [mean_clock_arrival clk $slow_corner]
puts [format "register clock mean at %s: %.1f ps" $slow_corner $register_mean]

set candidates {}
foreach item $macro_clocks {
  lassign $item iterm root_name
  if {[dict exists $candidates $root_name]} continue
  set found {}
  foreach net [tree_nets [$block findNet $root_name]] {
    set driver [net_driver $net]
    if {$driver ne "NULL"} {
      set arrival [slow_arrival $driver]
      if {$arrival ne ""} {
        lappend found [list $net $arrival [[$driver getInst] getLocation]]
      }
    } elseif {[llength [$net getBTerms]]} {
      set port_box [[lindex [$net getBTerms] 0] getBBox]
      lappend found [list $net 0.0 [list [$port_box xMin] [$port_box yMin]]]
    }
  }
  dict set candidates $root_name $found
}

# Pins marked direct join the chosen net as they are
set macro_pins {}
foreach item $macro_clocks {
  lassign $item iterm root_name kind
  if {$kind eq "direct"} {
    set inst_name [[$iterm getInst] getName]
    set target $register_mean
    foreach {pattern advance} $macro_clock_advance {
      if {[string match $pattern [[[$iterm getInst] getMaster] getName]]} {
        set target [expr {$register_mean - $advance}]
        break
      }
    }
    lassign [$iterm getAvgXY] found x y
    lassign [nearest_tree_net [dict get $candidates $root_name] $x $y $target 0.0] net arrival distance
    $iterm connect $net
    puts [format "%-40s on %-36s arrival %6.1f ps, target %6.1f ps, %5.1f um" $inst_name [$net getName] \
      $arrival $target $distance]
    continue
  }
  dict lappend macro_pins [list [[$iterm getInst] getName] $root_name] $iterm
}

# One local buffer a macro, at its clock pins

set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
set buffer_index 0
set hung {}
dict for {key iterms} $macro_pins {
  lassign $key inst_name root_name
  set master_name [[[$block findInst $inst_name] getMaster] getName]
  set macro_target $register_mean
  foreach {pattern advance} $macro_clock_advance {
    if {[string match $pattern $master_name]} {
      set macro_target [expr {$register_mean - $advance}]
      break
    }
  }
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x / [llength $iterms]}]
    set y [expr {$y + $pin_y / [llength $iterms]}]
  }
  lassign [nearest_tree_net [dict get $candidates $root_name] $x $y $macro_target $macro_buffer_delay] \
    net arrival distance
  set buffer [odb::dbInst_create $block $buffer_master macro_clock_buffer_$buffer_index]
  set buffer_width [$buffer_master getWidth]
  $buffer setLocation [expr {int($x - $buffer_width / 2)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  set local_net [odb::dbNet_create $block macro_clock_$buffer_index]
  $local_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $local_net
  foreach iterm $iterms {
    $iterm connect $local_net
  }
  lappend hung [list $buffer [lindex $iterms 0] $root_name $macro_target $x $y]
  incr buffer_index
  puts [format "%-40s on %-36s arrival %6.1f ps, target %6.1f ps, %5.1f um" $inst_name [$net getName] \
    $arrival $macro_target $distance]
}

set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement $max_displacement
estimate_parasitics -placement
repair_clock_nets

# Second choice with each local buffer's own delay, measured in place.
# The arrivals are searched only once timing is brought up to date after
# the edits.
estimate_parasitics -placement
sta::worst_slack_cmd max
foreach item $hung {
  lassign $item buffer pin root_name macro_target x y
  set source [[$buffer findITerm A] getNet]
  set driver [net_driver $source]
  set source_arrival [expr {$driver eq "NULL" ? 0.0 : [slow_arrival $driver]}]
  set arrival_in_place ""
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {![$iterm isOutputSignal] && $arrival_in_place eq ""} {
      set arrival_in_place [slow_arrival $iterm]
    }
  }
  if {$arrival_in_place eq "" || $source_arrival eq ""} {
    puts "[$buffer getName]: no clock arrival in place, first choice kept"
    continue
  }
  set delay [expr {$arrival_in_place - $source_arrival}]
  lassign [nearest_tree_net [dict get $candidates $root_name] $x $y $macro_target $delay] net arrival
  if {$net ne $source} {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
  }
  puts [format "%-24s delay %5.1f ps, on %-36s expected %6.1f ps, target %6.1f ps" [$buffer getName] \
    $delay [$net getName] [expr {$arrival + $delay}] $macro_target]
}
estimate_parasitics -placement
sta::worst_slack_cmd max
foreach item $hung {
  lassign $item buffer pin
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set arrival [slow_arrival $iterm]
    if {$arrival ne ""} {
      set arrival [format %.1f $arrival]
    }
    puts [format "%-48s clock arrival %s ps" [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $arrival]
  }
}

# ---------------------------------------------------------------------------
# Constraints after the tree
# ---------------------------------------------------------------------------
# Port budgets count from the mean clock arrival, so the constraints are
# read again with the tree in place.

estimate_parasitics -placement
read_sdc $sdc_file
set_propagated_clock [all_clocks]

report_clock_skew -digits 1 > $reports/cts_skew_before_repair.rpt
report_clock_latency -digits 1 > $reports/cts_latency.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max 0 -format end -digits 1 \
  > $reports/cts_hold_ends_before_repair.rpt

# ---------------------------------------------------------------------------
# Timing repair at the slow and fast corners
# ---------------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100 -max_passes 20
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement -max_displacement $max_displacement
check_placement -verbose

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/cts_hold.rpt
report_clock_skew -digits 1 > $reports/cts_skew.rpt
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
foreach corner $repair_corners {
  set ends_report $reports/cts_ends_$corner.rpt
  report_checks -path_delay min_max -scenes $corner -group_path_count 3 -format end -digits 1 > $ends_report
}
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1

global_connect
write_stage 4_1_cts
