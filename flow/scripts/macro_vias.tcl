# ===========================================================================
# macro_vias.tcl  M4 landing vias on the register files' supply rails
# ===========================================================================
# The macros' M4 rails are 96 nm tall, an even multiple of M4's 24 nm
# minimum width, which the deck's M4.W.3 forbids for a drawn M4 shape.
# pdngen lands its V4 arrays with M4 covers of the rail's full height, so
# every such via is replaced by one whose M4 cover is 72 nm tall, inside
# the rail and on the 24 nm grid, with one cut centred in it.

proc odd_height_vias {} {
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set grid  24
  set made  [dict create]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} continue
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} { set via [$sbox getTechVia] }
        set m4 {}; set m5 {}; set cut {}
        foreach box [$via getBoxes] {
          switch [[$box getTechLayer] getName] {
            M4 { set m4 $box }
            M5 { set m5 $box }
            V4 { lappend cut $box }
          }
        }
        if {$m4 eq "" || $m5 eq "" || $cut eq ""} continue
        set height [expr {[$m4 yMax] - [$m4 yMin]}]
        if {$height % $grid != 0 || ($height / $grid) % 2 != 0} continue
        lassign [$sbox getViaXY] ox oy
        # Cover: 3 grid steps at the bottom of the old cover, on grid
        set y0 [expr {$oy + [$m4 yMin]}]
        set y0 [expr {int(ceil(double($y0) / $grid)) * $grid}]
        set y1 [expr {$y0 + 3 * $grid}]
        if {$y1 > $oy + [$m4 yMax]} { error "via at $ox $oy: no room for a 72 nm cover" }
        set x0 [expr {$ox + [$m4 xMin]}]; set x1 [expr {$ox + [$m4 xMax]}]
        set cx0 [expr {$ox + [$m5 xMin]}]; set cx1 [expr {$ox + [$m5 xMax]}]
        set cy0 [expr {($y0 + $y1) / 2 - $grid / 2}]; set cy1 [expr {$cy0 + $grid}]
        set key [list [expr {$x0 - $ox}] [expr {$y0 - $oy}] [expr {$x1 - $ox}] [expr {$y1 - $oy}] \
                      [expr {$cx0 - $ox}] [expr {$cy0 - $oy}] [expr {$cx1 - $ox}] [expr {$cy1 - $oy}]]
        if {![dict exists $made $key]} {
          set new [odb::dbVia_create $block "m4odd_[dict size $made]"]
          lassign $key a b c d e f g h
          odb::dbBox_create $new [$tech findLayer M4] $a $b $c $d
          odb::dbBox_create $new [$tech findLayer V4] $e $f $g $h
          odb::dbBox_create $new [$tech findLayer M5] $e $f $g $h
          dict set made $key $new
        }
        set type [$sbox getWireShapeType]
        odb::dbSBox_destroy $sbox
        odb::dbSBox_create $swire [dict get $made $key] $ox $oy $type
        incr count
      }
    }
  }
  puts [format "macro_vias: %d vias replaced by %d one-cut vias with 72 nm M4 covers" $count [dict size $made]]
  return $count
}
