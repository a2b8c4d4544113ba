# ===========================================================================
# patch.tcl  Changed cones taken into the routed top
# ===========================================================================

source flow/scripts/platform.tcl
source flow/vxu_top/settings.tcl
source flow/vxu_top/backend.tcl
source flow/scripts/scan_select.tcl
source eco/snapshot/settings.tcl

set build   $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports

read_corners SS $macro_libs
read_db $::env(ECO_START)
set_parasitic_estimates
set ::clock_tree_built 1
read_sdc $sdc_file

set block [ord::get_db_block]
set db    [ord::get_db]

# Cells of release 1.0, for the counts at the end. Cells that drive no
# load already, such as the tree builder's dummy loads, are never swept.
set start_cells [dict create]
set unloaded [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [[$inst getMaster] getName]
  set loads 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      incr outputs
      if {[$iterm getNet] ne "NULL"} {
        foreach other [[$iterm getNet] getITerms] {
          if {[$other isInputSignal]} {
            incr loads
          }
        }
        incr loads [llength [[$iterm getNet] getBTerms]]
      }
    }
  }
  if {$outputs && !$loads} {
    dict set unloaded [$inst getName] 1
  }
}
puts "cells without a load before the ECO: [dict size $unloaded]"

# Clock of every register of release 1.0
set domain_of [dict create]
foreach clock [lsort [lmap item [all_clocks] {get_name $item}]] {
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set db_inst [sta::sta_to_db_inst $cell]
    if {![dict exists $domain_of [$db_inst getName]]} {
      dict set domain_of [$db_inst getName] $clock
    }
  }
}
remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# ---------------------------------------------------------------------------
# Edits from the netlist comparison
# ---------------------------------------------------------------------------

set new_insts {}
set is_new    [dict create]
set new_scan  {}
set clock_of  [dict create]
set touched   [dict create]
set tree_pins {}
set ties      0

proc touch {net} {
  dict set ::touched [$net getName] 1
}

# The database escapes the brackets of hierarchical names
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "no instance $name in the database"
  }
  return $inst
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc create_inst {master_name name} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  set inst [odb::dbInst_create $::block $master [db_name $name]]
  if {$inst eq "NULL"} {
    error "instance $name already exists"
  }
  lappend ::new_insts $inst
  dict set ::is_new [$inst getName] 1
  return $inst
}

# An input port's net, past its input buffer. A port that release 1.0
# left unread gets a buffer of its own at its pin, as every port has one.
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    return [output_net [[lindex $loads 0] getInst] Y]
  }
  if {[llength $loads] == 0 && [$bterm getIoType] eq "INPUT"} {
    set buffer [create_inst $::eco_input_buffer "$::eco_prefix\_input_[llength $::new_insts]"]
    set box [$bterm getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    touch $net
    puts "input buffer [$buffer getName] for port $name"
    return [output_net $buffer Y]
  }
  if {[llength $loads] > 0} {
    error "port $name drives [llength $loads] loads without an input buffer"
  }
  return $net
}

# The net that a reference from the comparison names
proc eco_net {reference} {
  lassign $reference kind name pin
  switch $kind {
    const {
      set master [expr {$name ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
      set tie [create_inst $master "$::eco_prefix\_tie_$::ties"]
      incr ::ties
      return [output_net $tie [expr {$name ? "H" : "L"}]]
    }
    port {
      return [port_net $name]
    }
    pin {
      return [output_net [find_inst $name] $pin]
    }
    new {
      set net [$::block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
      }
      return $net
    }
  }
  error "unknown reference $reference"
}

proc connect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# Flops become scan flops as in the release flow, outside the unscanned
# clocks
proc eco_register {name type clock} {
  set master $type
  if {[regexp {^DFFHQNx[123]_} $type] && [lsearch $::unscanned_clocks $clock] < 0} {
    set master [scan_master_name $type]
  }
  set inst [create_inst $master $name]
  dict set ::clock_of [$inst getName] $clock
  if {$master ne $type} {
    lappend ::new_scan $inst
  }
}

proc eco_root {target pin reference} {
  set inst  [find_inst $target]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "no pin $pin on $target"
  }
  lassign $reference kind name
  if {$kind eq "port" && $pin eq "CLK"} {
    set kind_of_sink [expr {[string match ICG* [[$inst getMaster] getName]] ? "gate" : "flop"}]
    set source [dict get $::eco_clock_sources "$name,$kind_of_sink"]
    connect $iterm [[[find_inst $source] findITerm CLK] getNet]
    return
  }
  if {$kind eq "port" && [lsearch $::eco_tree_ports $name] >= 0} {
    lappend ::tree_pins $iterm $name
  }
  connect $iterm [eco_net $reference]
}

# The gate's output net is named in the comparison, so that later
# references to it find the same net
proc block_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

proc eco_cell {name type connections output net original} {
  set inst [create_inst $type $name]
  set out [block_net $net]
  [$inst findITerm $output] connect $out
  touch $out
  foreach {pin reference} $connections {
    connect [$inst findITerm $pin] [eco_net $reference]
  }
}

source $build/cones.tcl
puts "created: [llength $new_insts] cells, of which [llength $new_scan] scan flops"

# ---------------------------------------------------------------------------
# Dead logic
# ---------------------------------------------------------------------------
# Gates whose every output has lost its loads go, round by round. A scan
# flop whose output reaches only the chain goes too, and the chain closes
# over it.

proc loads_of {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc chain_only {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    set pin    [[$iterm getMTerm] getName]
    if {!(([string match SDF* [$master getName]] && $pin eq "SI") ||
          ([string match DLL* [$master getName]] && $pin eq "D"))} {
      return 0
    }
  }
  return 1
}

set removed {}
set sweeping 1
while {$sweeping} {
  set sweeping 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[dict exists $unloaded [$inst getName]]} continue
    set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {![llength $outputs]} continue
    set loads 0
    foreach iterm $outputs {
      if {[$iterm getNet] ne "NULL"} {
        incr loads [loads_of [$iterm getNet]]
      }
    }
    set bridged 0
    if {$loads > 0 && [string match SDF* [$master getName]]} {
      set out [[$inst findITerm QN] getNet]
      if {[chain_only $out]} {
        set chain_in [[$inst findITerm SI] getNet]
        foreach iterm [$out getITerms] {
          if {[$iterm isInputSignal]} {
            connect $iterm $chain_in
          }
        }
        foreach bterm [$out getBTerms] {
          $bterm disconnect
          $bterm connect $chain_in
          touch $chain_in
        }
        set bridged 1
      }
    }
    if {$loads == 0 || $bridged} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
          touch [$iterm getNet]
        }
      }
      lappend removed "[$inst getName] [$master getName]"
      odb::dbInst_destroy $inst
      set sweeping 1
    }
  }
}
puts "removed: [llength $removed] cells"

# Nets left without any terminal
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
    dict unset touched $name
  }
}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
# Each new cell goes to the mean of the pins that it connects to, new
# cells included, over several passes. Nets of more than 30 pins (clocks,
# resets, scan enable) would pull every cell to their centre and are left
# out.

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

proc place_at_mean {insts passes} {
  set placed [dict create]
  foreach inst $insts {
    dict set placed [$inst getName] 1
  }
  set core [$::block getCoreArea]
  set centre [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
  for {set pass 0} {$pass < $passes} {incr pass} {
    foreach inst $insts {
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set terms [$net getITerms]
        if {[llength $terms] > 30} continue
        foreach other $terms {
          set other_inst [$other getInst]
          if {$other_inst eq $inst} continue
          if {[dict exists $placed [$other_inst getName]] && $pass == 0} continue
          lassign [pin_point $other] x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
      }
      if {$count} {
        $inst setLocation [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]
      } elseif {$pass == 0} {
        $inst setLocation {*}$centre
      }
      $inst setPlacementStatus PLACED
    }
  }
}

# Cells of release 1.0 stay where they are
proc legalize {} {
  set held {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $::is_new [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement -max_displacement $::eco_displacement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

place_at_mean $new_insts $eco_place_passes
legalize

# ---------------------------------------------------------------------------
# Clock tree below each new gate
# ---------------------------------------------------------------------------

proc centre_of {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [pin_point $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $iterms]
  return [list [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]]
}

# Registers split into groups by place: sorted along y, then along x in
# each band, as the tree builder's clusters follow rows
proc sink_groups {sinks size} {
  set points [lmap iterm $sinks {list {*}[pin_point $iterm] $iterm}]
  set points [lsort -integer -index 1 [lsort -integer -index 0 $points]]
  set groups {}
  set count [expr {int(ceil([llength $points] / double($size)))}]
  set per [expr {int(ceil([llength $points] / double($count)))}]
  for {set start 0} {$start < [llength $points]} {incr start $per} {
    set band [lrange $points $start [expr {$start + $per - 1}]]
    lappend groups [lmap item [lsort -integer -index 0 $band] {lindex $item 2}]
  }
  return $groups
}

set clock_buffers 0
foreach inst $new_insts {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gclk [[$inst findITerm GCLK] getNet]
  $gclk setSigType CLOCK
  set sinks [lmap iterm [$gclk getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set root [create_inst $eco_tree_buffer "${eco_prefix}_clkbuf_$clock_buffers"]
  incr clock_buffers
  $root setLocation {*}[pin_point [$inst findITerm GCLK]]
  $root setPlacementStatus PLACED
  [$root findITerm A] connect $gclk
  set trunk [odb::dbNet_create $block "[$root getName]_net"]
  $trunk setSigType CLOCK
  [$root findITerm Y] connect $trunk
  touch $trunk
  foreach group [sink_groups $sinks $eco_tree_cluster] {
    set leaf [create_inst $eco_tree_buffer "${eco_prefix}_clkbuf_$clock_buffers"]
    incr clock_buffers
    $leaf setLocation {*}[centre_of $group]
    $leaf setPlacementStatus PLACED
    [$leaf findITerm A] connect $trunk
    set leaf_net [odb::dbNet_create $block "[$leaf getName]_net"]
    $leaf_net setSigType CLOCK
    [$leaf findITerm Y] connect $leaf_net
    touch $leaf_net
    foreach iterm $group {
      connect $iterm $leaf_net
    }
  }
  puts "gate [$inst getName]: [llength $sinks] registers below [expr {$clock_buffers - 1}] buffers"
}
legalize

# ---------------------------------------------------------------------------
# Buffer trees of test inputs
# ---------------------------------------------------------------------------
# The new scan enable pins take buffers of their own, one for each group
# of pins by place, each driven from the nearest leaf net of the port's
# tree. The tree's leaves already drive up to about 70 pins each, and the
# new pins hung on them directly broke the slew limit.

proc tree_leaves {net} {
  set leaves {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    set leaf 0
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|HB)} [$master getName]] && ![dict exists $::is_new [[$iterm getInst] getName]]} {
        lappend queue [[[$iterm getInst] findITerm Y] getNet]
      } else {
        set leaf 1
      }
    }
    if {$leaf} {
      lappend leaves $current
    }
  }
  return $leaves
}

proc driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [pin_point $iterm]
    }
  }
  error "net [$net getName] has no driving cell"
}

proc nearest_leaf {leaves point} {
  lassign $point x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign [driver_point $leaf] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  return $best
}

set port_pins [dict create]
foreach {iterm port} $tree_pins {
  dict lappend port_pins $port $iterm
}
foreach inst $new_scan {
  dict lappend port_pins scan_en [$inst findITerm SE]
}

set port_buffers 0
dict for {port pins} $port_pins {
  set leaves [tree_leaves [port_net $port]]
  foreach group [sink_groups $pins $eco_tree_cluster] {
    set centre [centre_of $group]
    set buffer [create_inst $eco_port_buffer "${eco_prefix}_${port}_buf_$port_buffers"]
    incr port_buffers
    $buffer setLocation {*}$centre
    $buffer setPlacementStatus PLACED
    connect [$buffer findITerm A] [nearest_leaf $leaves $centre]
    set net [odb::dbNet_create $block "[$buffer getName]_net"]
    [$buffer findITerm Y] connect $net
    touch $net
    foreach iterm $group {
      connect $iterm $net
    }
  }
  puts "$port: [llength $pins] new pins below [llength [sink_groups $pins $eco_tree_cluster]] buffers"
}
legalize

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------
# Each clock branch of new flops goes into a chain as one run, next to
# flops of its own clock, at a point where the chain changes branch, so
# that no lockup latch is needed and the chain crosses no more branches.

foreach inst $new_scan {
  dict set domain_of [$inst getName] [dict get $clock_of [$inst getName]]
}

# Gate or root buffer that a clock pin hangs from
proc branch_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [string match ICG* [[$driver getMaster] getName]]} {
      return [expr {$driver eq "" ? [$net getName] : [$driver getName]}]
    }
    if {![regexp {^(BUF|INV|HB|CKINV)} [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return [$net getName]
}

# The element that a chain net reaches through buffers: a scan input, a
# lockup latch or the scan output
proc chain_next {net} {
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        return [list out $bterm $current]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        return [list flop $inst $current]
      }
      if {[string match DLL* $master] && $pin eq "D"} {
        return [list lockup $inst $current]
      }
      if {[regexp {^(BUF|HB)} $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[[$inst getMaster] isBlock]} {
        return [list block $inst $current]
      }
    }
  }
  error "scan chain from [$net getName] ends nowhere"
}

proc trace_chains {} {
  set chains {}
  foreach bterm [$::block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName]]} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || ![llength [$net getITerms]]} continue
    set elements {}
    set current $net
    while {1} {
      lassign [chain_next $current] kind element link
      if {$kind eq "block"} {
        break
      }
      if {$kind eq "out"} {
        dict set chains [$bterm getName] [list $elements [$element getName] $link]
        break
      }
      lappend elements [list $kind $element $link]
      set current [[$element findITerm [expr {$kind eq "flop" ? "QN" : "Q"}]] getNet]
    }
  }
  return $chains
}

set groups [dict create]
foreach inst $new_scan {
  dict lappend groups "[dict get $domain_of [$inst getName]] [branch_of $inst]" $inst
}

dict for {key group} $groups {
  set domain [lindex $key 0]
  lassign [centre_of [lmap inst $group {$inst findITerm CLK}]] centre_x centre_y
  set best ""
  set best_distance 0
  dict for {chain content} [trace_chains] {
    lassign $content elements output
    for {set i 0} {$i < [llength $elements]} {incr i} {
      lassign [lindex $elements $i] kind element
      if {$kind ne "flop" || [dict get $domain_of [$element getName]] ne $domain} continue
      if {[lsearch -exact $group $element] >= 0} continue
      if {$i + 1 < [llength $elements]} {
        lassign [lindex $elements [expr {$i + 1}]] next_kind next
        if {$next_kind ne "flop" || [dict get $domain_of [$next getName]] ne $domain} continue
        if {[branch_of $next] eq [branch_of $element]} continue
      }
      lassign [pin_point [$element findITerm CLK]] x y
      set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $element $i $chain]
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "no place in a chain for $key"
  }
  lassign $best after position chain

  # Nearest neighbour order from the flop before the run
  set order {}
  set left $group
  set from [$after findITerm CLK]
  while {[llength $left]} {
    lassign [pin_point $from] x y
    set nearest ""
    foreach inst $left {
      lassign [pin_point [$inst findITerm CLK]] inst_x inst_y
      set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $inst
        set nearest_distance $distance
      }
    }
    lappend order $nearest
    set left [lsearch -all -inline -not -exact $left $nearest]
    set from [$nearest findITerm CLK]
  }

  # The run takes the link into the element after the flop, and the last
  # flop of the run drives that element's scan input
  lassign [chain_next [[$after findITerm QN] getNet]] next_kind next link
  if {$next_kind eq "out"} {
    $next disconnect
    set target_net [output_net [lindex $order end] QN]
    $next connect $target_net
    touch $target_net
  } else {
    set target [$next findITerm SI]
    set previous_net [$target getNet]
  }
  set chain_net [expr {$next_kind eq "out" ? $link : [$target getNet]}]
  foreach inst $order {
    connect [$inst findITerm SI] $chain_net
    set chain_net [output_net $inst QN]
  }
  if {$next_kind ne "out"} {
    connect $target $chain_net
  }
  puts "scan: [llength $order] flops of $key after [$after getName] in $chain"
}

# Chain report in the release flow's form
set report [open $reports/scan_chains.txt w]
puts $report [format "%-6s %-14s %-14s %7s %8s" chain input output flops lockups]
set index 0
set chains [trace_chains]
foreach chain [lsort -dictionary [dict keys $chains]] {
  lassign [dict get $chains $chain] elements output
  set flops 0
  set lockups 0
  foreach element $elements {
    if {[lindex $element 0] eq "flop"} {
      incr flops
    } else {
      incr lockups
    }
  }
  puts $report [format "%-6d %-14s %-14s %7d %8d" $index $chain $output $flops $lockups]
  incr index
}
close $report

global_connect

# ---------------------------------------------------------------------------
# Incremental routing
# ---------------------------------------------------------------------------
# Only nets whose pins changed lose their wires and are routed again.

set rerouted 0
set report [open $reports/eco_rerouted_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $report $name
  incr rerouted
}
close $report
puts "nets routed again: $rerouted"
write_db $build/6_1_patch_placed.odb

global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
set_routing_layers -signal [lindex [split $signal_layers -] 0]-$max_layer -clock $clock_layers
detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
check_antennas -report_file $reports/eco_antennas.rpt
global_connect

# ---------------------------------------------------------------------------
# Counts
# ---------------------------------------------------------------------------

set added 0
set resized 0
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    incr added
  } elseif {[dict get $start_cells $name] ne [[$inst getMaster] getName]} {
    incr resized
  } else {
    incr kept
  }
}
set report [open $reports/eco_cells.txt w]
puts $report "cells added:   $added"
puts $report "cells removed: [llength $removed]"
puts $report "cells resized: $resized"
puts $report "nets rerouted: $rerouted"
puts $report "removed cells:"
foreach item $removed {
  puts $report "  $item"
}
close $report
puts "cells added $added, removed [llength $removed], resized $resized, nets rerouted $rerouted"

write_stage 6_1_patch
