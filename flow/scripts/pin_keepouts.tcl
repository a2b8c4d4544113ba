# ===========================================================================
# pin_keepouts.tcl  Routing keep-outs at the inner ends of edge pins
# ===========================================================================
# The router's rules let another net's wire end 38 nm from a pin's inner
# end on the pin's own track, while the deck wants 40 nm between line ends
# (M4.S.2, M5.S.2). A blockage one track wide and 60 nm deep in front of
# every signal pin keeps that track clear; the pin's own net reaches it
# through a via inside the pin.

proc pin_end_keepouts {layers {depth 0.060}} {
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set depth [expr {round($depth * [$block getDbUnitsPerMicron])}]
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getName] ni $layers} continue
        set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
        if {$x1 == [$die xMax]} {
          set keepout [list [expr {$x0 - $depth}] $y0 $x0 $y1]
        } elseif {$x0 == [$die xMin]} {
          set keepout [list $x1 $y0 [expr {$x1 + $depth}] $y1]
        } elseif {$y1 == [$die yMax]} {
          set keepout [list $x0 [expr {$y0 - $depth}] $x1 $y0]
        } elseif {$y0 == [$die yMin]} {
          set keepout [list $x0 $y1 $x1 [expr {$y1 + $depth}]]
        } else {
          error "pin [$bterm getName] is not on the die edge"
        }
        odb::dbObstruction_create $block $layer {*}$keepout
        incr count
      }
    }
  }
  puts "pin keep-outs: $count on [join $layers {, }]"
  return $count
}
