# ===========================================================================
# eco.tcl  Delay cells inserted on the routed database
# ===========================================================================

source flow/scripts/platform.tcl
source flow/$::env(FLOW_LEVEL)/settings.tcl
source flow/$::env(FLOW_LEVEL)/backend.tcl
source flow/$::env(FLOW_LEVEL)/eco.tcl

read_corners $repair_corners $macro_libs
read_db $::env(FLOW_BUILD)/5_2_route.odb
set_parasitic_estimates

set block   [ord::get_db_block]
set build   $::env(FLOW_BUILD)
set reports $build/reports

# Parasitics and constraints, read as in the final stage
proc load_extracted_timing {spef} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner $::repair_corners {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_sdc $::sdc_file
  set_propagated_clock [all_clocks]
  foreach corner $::repair_corners {
    read_spef -corner $corner $spef
  }
}

proc hold_slack {pin corner} {
  set path [find_timing_paths -to [get_pins $pin] -path_delay min -scenes $corner]
  return [sta::time_sta_ui [$path slack]]
}

proc setup_slack {pin corner} {
  set path [find_timing_paths -to [get_pins $pin] -path_delay max -scenes $corner]
  return [sta::time_sta_ui [$path slack]]
}

proc report_eco_pins {label} {
  foreach pin $::eco_pins {
    foreach corner $::repair_corners {
      report_checks -to [get_pins $pin] -path_delay min_max -scenes $corner -format end -digits 1 \
        >> $::reports/eco_pins.rpt
      puts [format "%-7s hold %-60s %s %6.1f ps" $label $pin $corner [hold_slack $pin $corner]]
    }
  }
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

# ---------------------------------------------------------------------------
# Timing of the routed database
# ---------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
file delete $reports/eco_pins.rpt
load_extracted_timing $build/5_3_eco_before.spef

# ---------------------------------------------------------------------------
# Clock delays
# ---------------------------------------------------------------------------
# A clock gate whose enable misses setup by a few ps takes a buffer at its
# clock pin, so that it and its registers are clocked that much later. The
# hold endpoints below are found after it.

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Cells in place before the ECO stay where they are
set settled {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend settled $inst
  }
}

set touched_nets {}
set clock_delays [expr {[info exists eco_clock_delays] ? $eco_clock_delays : {}}]
set index 0
foreach {pin cell} $clock_delays {
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  lappend touched_nets [[$iterm getNet] getName]
  lassign [$iterm getAvgXY] found x y
  insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] -location [list [um $x] [um $y]] \
    -buffer_name eco_clock_$index -net_name eco_clock_net_$index
  lappend touched_nets [[$iterm getNet] getName]
  [$iterm getNet] setSigType CLOCK
  incr index
}
if {[llength $clock_delays]} {
  sta::worst_slack_cmd max
  foreach {pin cell} $clock_delays {
    foreach corner $repair_corners {
      report_checks -to [get_pins [file dirname $pin]/*] -path_delay max -scenes $corner -format end -digits 1
    }
  }
}

# Hold endpoints below the target at any repair corner
set eco_pins {}
foreach corner $repair_corners {
  set paths [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max [sta::time_ui_sta $eco_hold_target]]
  foreach path $paths {
    if {[[$path pin] is_top_level_port]} {
      error "output [get_full_name [$path pin]] misses the hold target, which a delay cell at a load pin cannot mend"
    }
    lappend eco_pins [get_full_name [$path pin]]
  }
}
set eco_pins [lsort -unique $eco_pins]
puts "hold endpoints below $eco_hold_target ps: [llength $eco_pins]"
report_eco_pins before

# Nothing to mend: the routed database stands as it is. Extraction has
# dropped the router's patches from the one in memory, so the file is
# copied instead.
if {![llength $eco_pins] && ![llength $clock_delays]} {
  file copy -force $build/5_2_route.odb $build/5_3_eco.odb
  file copy -force $build/5_3_eco_before.spef $build/5_3_eco_after.spef
  file mtime $build/5_3_eco.odb [clock seconds]
  exit
}

# A delay cell must not cost the path its setup
foreach pin $eco_pins {
  set slack [setup_slack $pin $slow_corner]
  if {$slack - 30 < $eco_setup_floor} {
    error "$pin has $slack ps of setup at $slow_corner, too little for a delay cell"
  }
}

# ---------------------------------------------------------------------------
# Delay cells
# ---------------------------------------------------------------------------

set index 0
foreach pin $eco_pins {
  set cell $eco_delay_cell
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  lappend touched_nets [[$iterm getNet] getName]
  lassign [$iterm getAvgXY] found x y
  insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] -location [list [um $x] [um $y]] \
    -buffer_name eco_hold_$index -net_name eco_hold_net_$index
  set new_net [$iterm getNet]
  lappend touched_nets [$new_net getName]
  foreach driver [$new_net getITerms] {
    if {[$driver isOutputSignal]} {
      puts "[[$driver getInst] getName] ($cell) drives [$new_net getName] to $pin"
    }
  }
  incr index
}

# Only the new cells are legalized
foreach inst $settled {
  $inst setPlacementStatus LOCKED
}
detailed_placement -max_displacement $max_displacement
foreach inst $settled {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ---------------------------------------------------------------------------
# Incremental routing
# ---------------------------------------------------------------------------

foreach name [lsort -unique $touched_nets] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "rerouted net $name"
}
global_route -end_incremental -congestion_report_file $reports/grt_congestion_eco.rpt

# The routed wires hold the router's zero-length patches, which the router
# cannot read back (checkConnectivity break, then a crash). Every signal
# wire is therefore removed and routed again along its kept guides.
set cleared 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr cleared
}
puts "wires removed for routing again: $cleared"

# The router is held to the level's top layer. Given the global router's
# empty M8, it put 70 wire segments there on the top's first route.
set_routing_layers -signal [lindex [split $signal_layers -] 0]-$max_layer -clock $clock_layers
detailed_route \
  -output_drc $reports/eco_drc.rpt \
  -verbose 1

check_antennas -report_file $reports/eco_antennas.rpt
global_connect
report_design_area

write_stage 5_3_eco

# ---------------------------------------------------------------------------
# Timing after the ECO
# ---------------------------------------------------------------------------

load_extracted_timing $build/5_3_eco_after.spef
report_eco_pins after

foreach pin $eco_pins {
  foreach corner $repair_corners {
    if {[hold_slack $pin $corner] < $eco_hold_floor} {
      error "hold at $pin ($corner) is below $eco_hold_floor ps after the ECO"
    }
  }
  if {[setup_slack $pin $slow_corner] < $eco_setup_floor} {
    error "setup at $pin ($slow_corner) is below $eco_setup_floor ps after the ECO"
  }
}
