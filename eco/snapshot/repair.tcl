# ===========================================================================
# repair.tcl  One hold repair round on extracted parasitics
# ===========================================================================

source flow/scripts/platform.tcl
source flow/vxu_top/settings.tcl
source flow/vxu_top/backend.tcl
source flow/vxu_top/eco.tcl
source eco/snapshot/settings.tcl

set build   $::env(FLOW_BUILD)
set reports $build/reports
set round   $::env(ECO_ROUND)

read_corners $eco_corners $macro_libs
read_db $::env(ECO_INPUT)
set_flow_dont_use
set block [ord::get_db_block]

# Parasitics are read again after the constraints, whose output load is
# otherwise timed wrongly
foreach corner $eco_corners {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
foreach corner $eco_corners {
  read_spef -corner $corner $::env(ECO_SPEF)
}

# ---------------------------------------------------------------------------
# Slack before the round
# ---------------------------------------------------------------------------

proc pin_slack {pin delay corner} {
  set worst ""
  foreach path [find_timing_paths -to [get_pins $pin] -path_delay $delay -scenes $corner] {
    set slack [sta::time_sta_ui [$path slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "no $delay path to $pin at $corner"
  }
  return $worst
}

set summary [open $reports/eco_round_$round.txt w]
foreach corner $eco_corners {
  foreach delay {max min} {
    set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack]
    set slack [expr {[llength $paths] ? [sta::time_sta_ui [[lindex $paths 0] slack]] : "none"}]
    puts $summary [format "round %s %s %s worst slack %s ps" $round $corner \
      [expr {$delay eq "max" ? "setup" : "hold"}] $slack]
  }
}
set slews [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts $summary "round $round slew and capacitance violations: $slews"

# Hold endpoints under the target at any corner
set pins {}
foreach corner $eco_corners {
  foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max $eco_hold_target] {
    if {[[$path pin] is_top_level_port]} {
      error "output [get_full_name [$path pin]] misses the hold target"
    }
    lappend pins [get_full_name [$path pin]]
  }
}
set pins [lsort -unique $pins]
puts $summary "round $round hold endpoints under $eco_hold_target ps: [llength $pins]"

# Each pin takes the first delay cell whose cost its setup slack carries
set cells [dict create]
foreach pin $pins {
  set slack [pin_slack $pin max $slow_corner]
  set hold  [tcl::mathfunc::min {*}[lmap corner $eco_corners {pin_slack $pin min $corner}]]
  set chosen ""
  foreach {cell cost} $eco_delay_cells {
    if {$slack - $cost >= $eco_setup_floor} {
      set chosen $cell
      break
    }
  }
  puts $summary [format "  %-70s setup %7.1f hold %6.1f %s" $pin $slack $hold \
    [expr {$chosen eq "" ? "kept" : $chosen}]]
  if {$chosen ne ""} {
    dict set cells $pin $chosen
  } elseif {$hold < $eco_hold_floor} {
    error "$pin has $slack ps of setup and $hold ps of hold, too little for any delay cell"
  }
}
close $summary

if {![dict size $cells] && !$slews} {
  puts "round $round: nothing to mend"
  exit
}

# ---------------------------------------------------------------------------
# Delay cells and incremental routing
# ---------------------------------------------------------------------------

set touched [dict create]
set settled {}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend settled $inst
  }
}

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

if {$slews} {
  report_check_types -max_slew -max_capacitance -violators -digits 1
  repair_design
}

set index 0
dict for {pin cell} $cells {
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  dict set touched [[$iterm getNet] getName] 1
  lassign [$iterm getAvgXY] found x y
  insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] -location [list [um $x] [um $y]] \
    -buffer_name ${eco_prefix}_hold_${round}_$index -net_name ${eco_prefix}_hold_net_${round}_$index
  dict set touched [[$iterm getNet] getName] 1
  incr index
}

# Nets that the repair of slews changed
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}

foreach inst $settled {
  $inst setPlacementStatus LOCKED
}
detailed_placement -max_displacement $eco_displacement
foreach inst $settled {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "round $round: [dict size $cells] delay cells, [dict size $touched] nets routed again"
set report [open $reports/eco_rerouted_nets_$round.txt w]
puts $report [join [lsort [dict keys $touched]] \n]
close $report

global_route -end_incremental -congestion_report_file $reports/eco_congestion_$round.rpt
set_routing_layers -signal [lindex [split $signal_layers -] 0]-$max_layer -clock $clock_layers
detailed_route -output_drc $reports/eco_route_drc_$round.rpt -verbose 1
check_antennas -report_file $reports/eco_antennas_$round.rpt
global_connect
write_db $::env(ECO_OUTPUT)
