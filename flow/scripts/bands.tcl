# ===========================================================================
# bands.tcl  M6 bands that a hardened slice leaves open
# ===========================================================================

# Spans {low high} of the M6 gaps in the master's blockage, south to north
proc master_bands {master} {
  set blocked {}
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] eq "M6"} {
      lappend blocked [list [um [$box yMin]] [um [$box yMax]]]
    }
  }
  set bands {}
  set free_start 0.0
  foreach span [lsort -real -index 0 $blocked] {
    lassign $span low high
    if {$low > $free_start} {
      lappend bands [list $free_start $low]
    }
    set free_start $high
  }
  set height [um [$master getHeight]]
  if {$free_start < $height} {
    lappend bands [list $free_start $height]
  }
  return $bands
}

proc band_period {bands} {
  return [expr {[lindex $bands 1 0] - [lindex $bands 0 0]}]
}
