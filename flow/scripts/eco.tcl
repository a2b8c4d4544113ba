# ===========================================================================
# eco.tcl  Delay cells inserted on the routed database
# ===========================================================================

source flow/scripts/platform.tcl
source flow/$::env(FLOW_LEVEL)/settings.tcl
source flow/$::env(FLOW_LEVEL)/backend.tcl
source flow/$::env(FLOW_LEVEL)/eco.tcl

set eco_corners [expr {[info exists eco_corners] ? $eco_corners : $repair_corners}]
read_corners $eco_corners $macro_libs
read_db $::env(FLOW_BUILD)/5_2_route.odb
set_parasitic_estimates
set_flow_dont_use

set block   [ord::get_db_block]
set build   $::env(FLOW_BUILD)
set reports $build/reports

# Parasitics and constraints, read as in the final stage
proc load_extracted_timing {spef} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner $::eco_corners {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_sdc $::sdc_file
  set_propagated_clock [all_clocks]
  foreach corner $::eco_corners {
    read_spef -corner $corner $spef
  }
}

# Worst slack at a pin; a pin that two clocks capture has a path of each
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

proc lmin {values} {
  return [tcl::mathfunc::min {*}$values]
}

proc hold_slack {pin corner} {
  return [pin_slack $pin min $corner]
}

proc setup_slack {pin corner} {
  return [pin_slack $pin max $corner]
}

proc report_eco_pins {label pins} {
  foreach pin $pins {
    foreach corner $::eco_corners {
      report_checks -to [get_pins $pin] -path_delay min_max -scenes $corner -format end -digits 1 \
        >> $::reports/eco_pins.rpt
      puts [format "%-7s hold %-60s %s %6.1f ps" $label $pin $corner [hold_slack $pin $corner]]
    }
  }
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

# Hold endpoints below the target at any corner
proc hold_endpoints {} {
  set pins {}
  foreach corner $::eco_corners {
    set paths [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $::eco_hold_target]
    foreach path $paths {
      if {[[$path pin] is_top_level_port]} {
        error "output [get_full_name [$path pin]] misses the hold target, which a delay cell at a load pin cannot mend"
      }
      lappend pins [get_full_name [$path pin]]
    }
  }
  return [lsort -unique $pins]
}

# A buffer or delay cell at each load pin, on a net of its own
proc insert_at_pins {pins cell prefix} {
  set touched {}
  set index 0
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    lappend touched [[$iterm getNet] getName]
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] -location [list [um $x] [um $y]] \
      -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index
    lappend touched [[$iterm getNet] getName]
    incr index
  }
  return $touched
}

# New cells legalized with every other cell locked, their nets routed
# globally, then every signal wire routed again in detail
proc route_changes {touched_nets settled round} {
  set block [ord::get_db_block]
  foreach inst $settled {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement -max_displacement $::max_displacement
  foreach inst $settled {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  foreach name [lsort -unique $touched_nets] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "rerouted net $name"
  }
  global_route -end_incremental -congestion_report_file $::reports/grt_congestion_eco_$round.rpt

  # The routed wires hold the router's zero-length patches, which the
  # router cannot read back (checkConnectivity break, then a crash).
  set cleared 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
  puts "wires removed for routing again: $cleared"

  # The router is held to the level's top layer. Given the global
  # router's empty M8, it put 70 wire segments there on the top's first
  # route.
  set_routing_layers -signal [lindex [split $::signal_layers -] 0]-$::max_layer -clock $::clock_layers
  detailed_route -output_drc $::reports/eco_drc_$round.rpt -verbose 1
  check_antennas -report_file $::reports/eco_antennas.rpt
  global_connect
  report_design_area
}

# ---------------------------------------------------------------------------
# Rounds on the routed database
# ---------------------------------------------------------------------------
# The first round puts a buffer at each listed clock pin (a clock gate
# whose enable misses setup by a few ps moves later with its registers).
# Every round after it extracts the routed result, new clock nets
# included, and gives a delay cell to each endpoint under the hold target
# at any corner, until none is left.

define_process_corner -ext_model_index 0 X
file delete $reports/eco_pins.rpt
set clock_delays [expr {[info exists eco_clock_delays] ? $eco_clock_delays : {}}]
set rounds [expr {[info exists eco_rounds] ? $eco_rounds : 3}]
set mended {}
set round 0
while {1} {
  load_extracted_timing $build/5_3_eco_round$round.spef
  if {$round == 0} {
    file copy -force $build/5_3_eco_round0.spef $build/5_3_eco_before.spef
  }
  set slews [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  puts "round $round: slew and capacitance violations: $slews"
  if {$round > 0 || ![llength $clock_delays]} {
    set pins [hold_endpoints]
    puts "round $round: hold endpoints below $eco_hold_target ps: [llength $pins]"
    report_eco_pins "round$round" $pins
    if {![llength $pins] && !$slews} {
      break
    }
    if {$round > $rounds} {
      error "hold or slew misses remain after $rounds rounds"
    }
    # A delay cell must not cost the path its setup. Each pin takes the
    # first cell of the list whose cost (ps) its setup slack can carry; a
    # pin that no cell fits keeps its hold slack if that is not negative.
    set cells {}
    set kept {}
    foreach pin $pins {
      set slack [setup_slack $pin $slow_corner]
      set chosen ""
      foreach {cell cost} $eco_delay_cells {
        if {$slack - $cost >= $eco_setup_floor} {
          set chosen $cell
          break
        }
      }
      if {$chosen ne ""} {
        dict set cells $pin $chosen
        continue
      }
      set hold [lmin [lmap corner $eco_corners {hold_slack $pin $corner}]]
      if {$hold < $eco_hold_floor} {
        error "$pin has $slack ps of setup at $slow_corner and $hold ps of hold, too little for any delay cell"
      }
      puts [format "kept without a delay cell: %s (setup %.1f ps, hold %.1f ps)" $pin $slack $hold]
      lappend kept $pin
    }
    set pins [dict keys $cells]
    if {![llength $pins] && !$slews} {
      break
    }
  }

  # Cells in place before the round stay where they are
  set settled {}
  foreach inst [$block getInsts] {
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

  if {$round == 0 && [llength $clock_delays]} {
    set touched {}
    set index 0
    foreach {pin cell} $clock_delays {
      lappend touched {*}[insert_at_pins [list $pin] $cell eco_clock_$index]
      [[sta::sta_to_db_pin [get_pins $pin]] getNet] setSigType CLOCK
      incr index
    }
    sta::worst_slack_cmd max
    foreach {pin cell} $clock_delays {
      foreach corner $eco_corners {
        report_checks -to [get_pins [file dirname $pin]/*] -path_delay max -scenes $corner -format end -digits 1
      }
    }
  } else {
    # Routed wires can leave a long net a few ps over its slew limit;
    # the repair sizes or buffers it on the extracted parasitics.
    set touched {}
    if {$slews} {
      report_check_types -max_slew -max_capacitance -violators -digits 1
      repair_design
    }
    set index 0
    foreach pin $pins {
      lappend touched {*}[insert_at_pins [list $pin] [dict get $cells $pin] eco_hold_${round}_$index]
      incr index
    }
    lappend mended {*}$pins
  }
  route_changes $touched $settled $round
  write_stage 5_3_eco
  incr round
}

# Nothing to mend: the routed database stands as it is. Extraction has
# dropped the router's patches from the one in memory, so the file is
# copied instead.
if {$round == 0} {
  file copy -force $build/5_2_route.odb $build/5_3_eco.odb
  file mtime $build/5_3_eco.odb [clock seconds]
}
file copy -force $build/5_3_eco_round$round.spef $build/5_3_eco_after.spef

foreach pin [lsort -unique $mended] {
  foreach corner $eco_corners {
    if {[hold_slack $pin $corner] < $eco_hold_floor} {
      error "hold at $pin ($corner) is below $eco_hold_floor ps after the ECO"
    }
  }
  set slack [setup_slack $pin $slow_corner]
  if {$slack < 0} {
    error "setup at $pin ($slow_corner) is $slack ps after the ECO"
  }
  if {$slack < $eco_setup_floor} {
    puts [format "setup at %s (%s) is %.1f ps after the ECO, under the %s ps the cell choice allowed for" \
      $pin $slow_corner $slack $eco_setup_floor]
  }
}
puts "ECO rounds: $round, delay cells: [llength $mended]"
