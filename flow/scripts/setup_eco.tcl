# ===========================================================================
# setup_eco.tcl  Threshold swaps for the last setup misses on the routed database
# ===========================================================================
# Each cell on a data path under the setup target at the slow corner takes
# the SLVT cell of the same function and size. The flavours share one
# footprint and one pin layout, so the routing stands and only the GDS is
# written again. A swap that takes the hold slack through the cell under
# the hold target at any corner, or lower than it was, is undone.

source flow/scripts/platform.tcl
source flow/$::env(FLOW_LEVEL)/settings.tcl
source flow/$::env(FLOW_LEVEL)/backend.tcl
source flow/$::env(FLOW_LEVEL)/eco.tcl
source flow/$::env(FLOW_LEVEL)/setup_eco.tcl

read_corners $eco_corners $macro_libs
read_db $::env(FLOW_BUILD)/5_3_eco.odb
set_parasitic_estimates
set_flow_dont_use

set build   $::env(FLOW_BUILD)
set reports $build/reports

# Extracted parasitics and the flow's constraints, as in the ECO stage
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/5_4_setup.spef
foreach corner $eco_corners {
  read_spef -corner $corner $build/5_4_setup.spef
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
foreach corner $eco_corners {
  read_spef -corner $corner $build/5_4_setup.spef
}

# Worst slack of the paths of one kind through a cell at one corner
proc through_slack {inst delay corner} {
  set worst ""
  set pins [get_pins -quiet -of_objects [get_cells $inst] -filter "direction == output"]
  foreach path [find_timing_paths -through $pins -path_delay $delay -scenes $corner] {
    set slack [sta::time_sta_ui [$path slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc hold_through {inst} {
  set slacks {}
  foreach corner $::eco_corners {
    set slack [through_slack $inst min $corner]
    if {$slack ne ""} {
      lappend slacks $slack
    }
  }
  if {![llength $slacks]} {
    return ""
  }
  return [tcl::mathfunc::min {*}$slacks]
}

# The SLVT cell of the same name, if the flow may use it; registers,
# latches and clock gates keep theirs
proc slvt_master {cell} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $cell -> base vt]} {
    return ""
  }
  if {[regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} $base]} {
    return ""
  }
  set lib_cell [get_lib_cells -quiet */${base}_ASAP7_75t_SL]
  if {![llength $lib_cell] || [get_property [lindex $lib_cell 0] dont_use]} {
    return ""
  }
  return ${base}_ASAP7_75t_SL
}

# The cells on a path, from its endpoint back to its startpoint
proc path_cells {path_end} {
  set cells {}
  foreach pin [[$path_end path] pins] {
    if {[$pin is_top_level_port]} continue
    set inst [get_full_name [get_cells -of_objects $pin]]
    if {[lsearch -exact $cells $inst] < 0} {
      lappend cells $inst
    }
  }
  return $cells
}

proc worst_setup {} {
  return [sta::time_sta_ui [sta::worst_slack_cmd max]]
}

set before [worst_setup]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
foreach corner $eco_corners {
  report_checks -path_delay min -scenes $corner -digits 1 -format end -group_path_count 3
}
puts [format "setup before the swaps: %.1f ps at the worst corner" $before]
report_checks -path_delay max -scenes $slow_corner -digits 1 -format full_clock_expanded \
  > $reports/setup_eco_before.rpt

set swapped {}
set refused {}
for {set round 1} {$round <= $setup_eco_rounds} {incr round} {
  set paths [find_timing_paths -path_delay max -scenes $slow_corner -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $setup_eco_target]
  puts "round $round: setup endpoints below $setup_eco_target ps: [llength $paths]"
  if {![llength $paths]} {
    break
  }
  # The cells are listed before any swap, which ends the paths' objects
  set insts {}
  foreach path_end $paths {
    foreach inst [path_cells $path_end] {
      if {[lsearch -exact $insts $inst] < 0} {
        lappend insts $inst
      }
    }
  }
  set changed 0
  foreach inst $insts {
    if {[dict exists $swapped $inst] || [lsearch -exact $refused $inst] >= 0} continue
    set old [get_property [get_lib_cells -of_objects [get_cells $inst]] name]
    set new [slvt_master $old]
    if {$new eq ""} continue
    set hold_before [hold_through $inst]
    replace_cell [get_cells $inst] [lindex [get_lib_cells */$new] 0]
    set hold_after [hold_through $inst]
    if {$hold_after ne "" && $hold_after < $eco_hold_target
        && ($hold_before eq "" || $hold_after < $hold_before)} {
      replace_cell [get_cells $inst] [lindex [get_lib_cells */$old] 0]
      lappend refused $inst
      puts [format "kept %s as %s: hold through it would fall from %.1f to %.1f ps" \
        $inst $old $hold_before $hold_after]
      continue
    }
    dict set swapped $inst [list $old $new]
    incr changed
    puts [format "swapped %s: %s to %s, hold through it %s ps" $inst $old $new \
      [expr {$hold_after eq "" ? "untimed" : [format %.1f $hold_after]}]]
  }
  if {!$changed} {
    break
  }
}

# ---------------------------------------------------------------------------
# Late gated branches
# ---------------------------------------------------------------------------
# Registers at the ports must be clocked within 5% of the period of the
# clock's register mean. Where a clock gate's registers arrive more than
# late_branch_limit after that mean at the slow corner, the buffers between
# the gate and its registers take the SLVT cell of the same size. Only that
# branch moves, and a swap that leaves setup or hold worse than before and
# under its target is undone.

# Buffers and register clock pins below a clock gate's output
proc branch_below {gate_cell} {
  set buffers {}
  set sinks {}
  set pending [list [[sta::sta_to_db_inst $gate_cell] findITerm GCLK]]
  while {[llength $pending]} {
    set pending [lassign $pending driver]
    set net [$driver getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers [$inst getName]
        lappend pending [$inst findITerm Y]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return [list $buffers $sinks]
}

proc latest_arrival {sinks} {
  set latest ""
  foreach iterm $sinks {
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {![llength $pin]} continue
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $arrivals clk $::slow_corner]} continue
    set arrival [sta::time_sta_ui [dict get $arrivals clk $::slow_corner]]
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  return $latest
}

proc worst_hold {} {
  return [sta::time_sta_ui [sta::worst_slack_cmd min]]
}

set register_mean [mean_clock_arrival clk $slow_corner]
puts [format "register clock mean at %s: %.1f ps" $slow_corner $register_mean]
foreach gate_cell [get_cells -hierarchical -filter "ref_name =~ ICGx*"] {
  set gate [get_full_name $gate_cell]
  lassign [branch_below $gate_cell] buffers sinks
  set latest [latest_arrival $sinks]
  if {$latest eq "" || $latest - $register_mean <= $late_branch_limit} continue
  set setup_before [worst_setup]
  set hold_before [worst_hold]
  set changes {}
  foreach inst $buffers {
    set old [get_property [get_lib_cells -of_objects [get_cells $inst]] name]
    set new [slvt_master $old]
    if {$new eq ""} continue
    replace_cell [get_cells $inst] [lindex [get_lib_cells */$new] 0]
    lappend changes $inst $old $new
  }
  set setup_now [worst_setup]
  set hold_now [worst_hold]
  set after_latest [latest_arrival $sinks]
  if {($setup_now < $setup_eco_target && $setup_now < $setup_before)
      || ($hold_now < $eco_hold_target && $hold_now < $hold_before)} {
    foreach {inst old new} $changes {
      replace_cell [get_cells $inst] [lindex [get_lib_cells */$old] 0]
    }
    puts [format "kept the branch of %s: setup %.1f, hold %.1f ps after its swaps" $gate $setup_now $hold_now]
    continue
  }
  foreach {inst old new} $changes {
    dict set swapped $inst [list $old $new]
  }
  puts [format "branch of %s: latest register %.1f ps after the mean, %.1f after %d buffer swaps" \
    $gate [expr {$latest - $register_mean}] [expr {$after_latest - $register_mean}] [expr {[llength $changes] / 3}]]
}

set after [worst_setup]
report_checks -path_delay max -scenes $slow_corner -digits 1 -format full_clock_expanded \
  > $reports/setup_eco_after.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts [format "setup after the swaps: %.1f ps; cells swapped: %d, refused: %d" \
  $after [dict size $swapped] [llength $refused]]
if {$after < 0} {
  error [format "setup is %.1f ps after the swaps" $after]
}
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$hold < $eco_hold_floor} {
  error [format "hold is %.1f ps after the swaps" $hold]
}
# Extraction has dropped the router's patches from the database in
# memory, so the swaps are made on a fresh copy of the stage's input
set routed [odb::dbDatabase_create]
odb::read_db $routed $build/5_3_eco.odb
set routed_block [[$routed getChip] getBlock]
dict for {inst cells} $swapped {
  lassign $cells old new
  set master NULL
  foreach lib [$routed getLibs] {
    set found [$lib findMaster $new]
    if {$found ne "NULL"} {
      set master $found
    }
  }
  set target [$routed_block findInst $inst]
  if {$master eq "NULL" || $target eq "NULL" || [[$target getMaster] getName] ne $old
      || ![$target swapMaster $master]} {
    error "cannot swap $inst from $old to $new in the routed database"
  }
}
odb::write_db $routed $build/5_4_setup.odb
