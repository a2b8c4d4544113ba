# ===========================================================================
# scan_stitch.tcl  Scan chains stitched by placed location
# ===========================================================================

source flow/scripts/platform.tcl
source flow/$::env(FLOW_LEVEL)/settings.tcl

read_corners $slow_corner $macro_libs
read_db $::env(FLOW_BUILD)/3_1_global_place.odb
read_sdc $sdc_file

set block [ord::get_db_block]
set db    [ord::get_db]

# ---------------------------------------------------------------------------
# Scan flops by clock and place
# ---------------------------------------------------------------------------
# Flops are ordered by clock, then along strips that run east and west in
# turn, so that each chain covers one region and changes clock at most once.

set domain_of {}
foreach clock [lsort [lmap item [all_clocks] {get_name $item}]] {
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set name [[sta::sta_to_db_inst $cell] getName]
    if {![dict exists $domain_of $name]} {
      dict set domain_of $name $clock
    }
  }
}

set ordered {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {![dict exists $domain_of [$inst getName]]} {
    error "scan flop [$inst getName] has no clock"
  }
  lassign [$inst getLocation] x y
  set strip [expr {int([um $y] / $scan_strip)}]
  set along [expr {$strip % 2 ? -$x : $x}]
  lappend ordered [list [dict get $domain_of [$inst getName]] 0 $strip $along $inst]
}

# Where set, a chain takes the flops of one clock-gate branch at a time.
# A link between two branches sees their skew and the derate below their
# common point, more than the short scan path covers at the fast corner.
# Branches follow one another by the strip of their centre.
if {[info exists scan_by_branch] && $scan_by_branch} {
  proc clock_branch {inst} {
    set net [[$inst findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return [[$iterm getInst] getName]
      }
    }
    return [$net getName]
  }
  set centres {}
  foreach item $ordered {
    set inst [lindex $item 4]
    lassign [$inst getLocation] x y
    dict lappend centres [clock_branch $inst] [list $x $y]
  }
  set branch_rank {}
  dict for {branch points} $centres {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    set centre_x [expr {$sum_x / [llength $points]}]
    set band [expr {int([um [expr {$sum_y / [llength $points]}]] / $scan_branch_band)}]
    dict set branch_rank $branch [expr {$band * 1e6 + ($band % 2 ? -$centre_x : $centre_x) / 1000.0}]
  }
  set ordered [lmap item $ordered {
    lreplace $item 1 1 [dict get $branch_rank [clock_branch [lindex $item 4]]]
  }]
  puts "scan order by clock-gate branch: [dict size $branch_rank] branches"
}
set ordered [lsort -index 0 [lsort -real -index 1 [lsort -integer -index 2 [lsort -integer -index 3 $ordered]]]]
set flops [lmap item $ordered {lindex $item 4}]
set domains [lmap item $ordered {lindex $item 0}]

# ---------------------------------------------------------------------------
# Chain ports
# ---------------------------------------------------------------------------
# The RTL declares every scan port and ties the outputs low. Ports that
# already reach a block's chains are passed through and left alone.

# A net that nothing drives, or a tie cell through any buffers
proc tied_off {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[string match TIE* [$master getName]]} {
      return 1
    }
    if {[string match BUF* [$master getName]]} {
      return [tied_off [[[$iterm getInst] findITerm A] getNet]]
    }
    return 0
  }
  return 1
}

proc free_ports {pattern direction} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {![string match $pattern $name]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      set free 1
    } elseif {$direction eq "input"} {
      set free [expr {[llength [$net getITerms]] == 0}]
    } else {
      set free [tied_off $net]
    }
    if {$free} {
      regexp {\[(\d+)\]$} $name -> index
      lappend found [list $index $bterm]
    }
  }
  return [lmap item [lsort -integer -index 0 $found] {lindex $item 1}]
}

set chain_inputs  [free_ports scan_in* input]
set chain_outputs [free_ports scan_out* output]
if {[llength $chain_inputs] != $scan_chains || [llength $chain_outputs] != $scan_chains} {
  error "found [llength $chain_inputs] free scan inputs and [llength $chain_outputs] outputs for $scan_chains chains"
}

# ---------------------------------------------------------------------------
# Stitching
# ---------------------------------------------------------------------------

proc net_of_bterm {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

set scan_enable [net_of_bterm [$block findBTerm scan_en]]
set total    [llength $flops]
set lockups  0
set report   [open $::env(FLOW_BUILD)/reports/scan_chains.txt w]
puts $report [format "%-6s %-14s %-14s %7s %8s" chain input output flops lockups]

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $total / $scan_chains}]
  set last  [expr {($chain + 1) * $total / $scan_chains - 1}]
  set input_bterm  [lindex $chain_inputs $chain]
  set output_bterm [lindex $chain_outputs $chain]
  set previous_net [net_of_bterm $input_bterm]
  set chain_lockups 0

  for {set i $first} {$i <= $last} {incr i} {
    set flop [lindex $flops $i]
    # A lockup latch, open while the launching clock is low, holds the last
    # bit of one clock for half a cycle where the chain moves to another.
    if {$i > $first && [lindex $domains $i] ne [lindex $domains [expr {$i - 1}]]} {
      set source [lindex $flops [expr {$i - 1}]]
      set latch  [odb::dbInst_create $block [$db findMaster $lockup_latch] "scan_lockup_$lockups"]
      lassign [$source getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      [$latch findITerm CLK] connect [[$source findITerm CLK] getNet]
      [$latch findITerm D] connect $previous_net
      set previous_net [odb::dbNet_create $block "scan_lockup_${lockups}_q"]
      [$latch findITerm Q] connect $previous_net
      incr lockups
      incr chain_lockups
    }
    [$flop findITerm SI] connect $previous_net
    [$flop findITerm SE] connect $scan_enable
    set previous_net [output_net $flop QN]
  }

  # The output port leaves its tie cell for the chain's last flop
  $output_bterm disconnect
  $output_bterm connect $previous_net
  puts $report [format "%-6d %-14s %-14s %7d %8d" $chain [$input_bterm getName] [$output_bterm getName] \
    [expr {$last - $first + 1}] $chain_lockups]
}
close $report
puts "stitched $total scan flops into $scan_chains chains with $lockups lockup latches"

# Tie cells and their buffers left without a load
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal]} {
        set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      }
    }
    if {$loads == 0} {
      odb::dbInst_destroy $inst
      set removed 1
    }
  }
}

global_connect
write_stage 3_2_scan_stitch
