# ===========================================================================
# gate_clones.tcl  Load-buffer clock gates cloned beside their registers
# ===========================================================================
# The load buffer's stage and control gates take their enables from the
# ld_valid port. As single cells they sit at the root of a branch of some
# 270 registers spread over the spine, clocked about 280 ps before the
# registers that the port budget counts from. Each gate is cloned once for
# every group of nearby registers, so that every clone drives a small
# local tree and is clocked close to its registers.

proc gate_sinks {iterm} {
  set sinks {}
  foreach load [[$iterm getNet] getITerms] {
    if {![$load isOutputSignal]} {
      lappend sinks $load
    }
  }
  return $sinks
}

# Sinks split by position, k-means from a spread of starting centres
proc sink_groups {sinks count} {
  set points {}
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] x y
    lappend points [list $x $y $sink]
  }
  set sorted [lsort -integer -index 1 $points]
  set centres {}
  for {set i 0} {$i < $count} {incr i} {
    lappend centres [lrange [lindex $sorted [expr {($i * [llength $sorted]) / $count + [llength $sorted] / (2 * $count)}]] 0 1]
  }
  for {set pass 0} {$pass < 20} {incr pass} {
    array unset members
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance ""
      for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $centres $i] cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $i
          set best_distance $distance
        }
      }
      lappend members($best) $point
    }
    set centres {}
    for {set i 0} {$i < $count} {incr i} {
      if {![info exists members($i)]} {
        set members($i) {}
        lappend centres {0 0}
        continue
      }
      set sx 0.0
      set sy 0.0
      foreach point $members($i) {
        set sx [expr {$sx + [lindex $point 0]}]
        set sy [expr {$sy + [lindex $point 1]}]
      }
      set n [llength $members($i)]
      lappend centres [list [expr {int($sx / $n)}] [expr {int($sy / $n)}]]
    }
  }
  set groups {}
  for {set i 0} {$i < $count} {incr i} {
    if {[llength $members($i)] == 0} continue
    lappend groups [list [lindex $centres $i] [lmap point $members($i) {lindex $point 2}]]
  }
  return $groups
}

set clone_count 0
foreach gate_name $cloned_gates {
  set gate [$block findInst $gate_name]
  if {$gate eq "NULL"} {
    error "clock gate $gate_name not found"
  }
  set output [$gate findITerm GCLK]
  set sinks  [gate_sinks $output]
  set count  [expr {max(1, int(ceil(double([llength $sinks]) / $gate_clone_sinks)))}]
  set groups [sink_groups $sinks $count]
  set master [$gate getMaster]
  set index 0
  foreach group $groups {
    lassign $group centre members
    lassign $centre x y
    if {$index == 0} {
      set clone $gate
    } else {
      set clone [odb::dbInst_create $block $master ${gate_name}_clone$index]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block ${gate_name}_clone${index}_gclk]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
      foreach sink $members {
        $sink disconnect
        $sink connect $net
      }
      incr clone_count
    }
    $clone setLocation [expr {$x - [$master getWidth] / 2}] $y
    $clone setPlacementStatus PLACED
    puts [format "%-40s %3d registers at (%.1f, %.1f)" [$clone getName] [llength $members] [um $x] [um $y]]
    incr index
  }
}
puts "clock gate clones: $clone_count"
detailed_placement -max_displacement $max_displacement
