# ===========================================================================
# abstract.tcl  Cluster top LEF and timing views
# ===========================================================================

source flow/scripts/platform.tcl
source flow/vxu_top/settings.tcl
source flow/scripts/view_checks.tcl

# One corner a session, so that each view keeps its own clock to output
set corner $::env(ABSTRACT_CORNER)
set views  $::env(FLOW_BUILD)/abstract
file mkdir $views
read_corners $corner $macro_libs

# The clock pins' drive would be counted into every arc
set sdc_drivers 0

# ---------------------------------------------------------------------------
# Routed top
# ---------------------------------------------------------------------------
# The parasitics are read again after the constraints, whose output load
# is otherwise timed wrongly.

read_db $::env(FLOW_BUILD)/final.odb
read_spef $::env(FLOW_BUILD)/final.spef
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $::env(FLOW_BUILD)/final.spef
set_propagated_clock [all_clocks]
report_clock_min_period
report_clock_skew -digits 1

write_timing_model -library_name ${design_name}_$corner -cell_name $design_name $views/${design_name}_$corner.lib
derate_view_checks $views/${design_name}_$corner.lib

if {$corner ne "SS"} {
  exit
}

# ---------------------------------------------------------------------------
# LEF
# ---------------------------------------------------------------------------
# Signal pins are the placed ones on M5 and M6. The supplies are given as
# the M9 straps under the bump lines, where the chip connects, and the
# supply ports' edge pins on M6 and M8 are left out.

set block  [ord::get_db_block]
set die    [$block getDieArea]
set width  [$die xMax]
set height [$die yMax]

proc rect {x0 y0 x1 y1} {
  format "RECT %.3f %.3f %.3f %.3f ;" [um $x0] [um $y0] [um $x1] [um $y1]
}

set lef [open $views/$design_name.lef w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef ""
puts $lef "MACRO $design_name"
puts $lef "  CLASS BLOCK ;"
puts $lef "  FOREIGN $design_name 0 0 ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef [format "  SIZE %.3f BY %.3f ;" [um $width] [um $height]]
puts $lef "  SYMMETRY X Y ;"

# Signal pins
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  puts $lef "  PIN [$bterm getName]"
  puts $lef "    DIRECTION [string toupper [$bterm getIoType]] ;"
  puts $lef "    USE [$bterm getSigType] ;"
  foreach bpin [$bterm getBPins] {
    puts $lef "    PORT"
    foreach box [$bpin getBoxes] {
      puts $lef "      LAYER [[$box getTechLayer] getName] ;"
      puts $lef "        [rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]"
    }
    puts $lef "    END"
  }
  puts $lef "  END [$bterm getName]"
  incr signal_pins
}

# Supply pins on the bump straps
set bump_layer M9
set straps {}
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type ni {POWER GROUND}} {
    continue
  }
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $bump_layer} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {![llength $boxes]} {
    error "[$net getName] has no strap on $bump_layer"
  }
  puts $lef "  PIN [$net getName]"
  puts $lef "    DIRECTION INOUT ;"
  puts $lef "    USE $type ;"
  puts $lef "    PORT"
  puts $lef "      LAYER $bump_layer ;"
  foreach box $boxes {
    puts $lef "        [rect {*}$box]"
  }
  puts $lef "    END"
  puts $lef "  END [$net getName]"
  puts "[$net getName]: [llength $boxes] $bump_layer straps"
  set straps [concat $straps $boxes]
}

# Layers below M9 are blocked whole because the spine's wiring and grid
# cover the die. M9 is open only on the straps, where the bump vias land.
puts $lef "  OBS"
foreach layer {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8} {
  puts $lef "    LAYER $layer ;"
  puts $lef "      [rect 0 0 $width $height]"
}

puts $lef "    LAYER $bump_layer ;"
set columns {}
foreach strap $straps {
  lappend columns [lindex $strap 0] [lindex $strap 2]
}
set columns [lsort -integer -unique [concat 0 $width $columns]]
foreach left [lrange $columns 0 end-1] right [lrange $columns 1 end] {
  set free_start 0
  foreach strap [lsort -integer -index 1 $straps] {
    lassign $strap x0 y0 x1 y1
    if {$x0 > $left || $x1 < $right} {
      continue
    }
    if {$y0 > $free_start} {
      puts $lef "      [rect $left $free_start $right $y0]"
    }
    set free_start [expr {max($free_start, $y1)}]
  }
  if {$free_start < $height} {
    puts $lef "      [rect $left $free_start $right $height]"
  }
}
puts $lef "  END"
puts $lef "END $design_name"
puts $lef ""
puts $lef "END LIBRARY"
close $lef
puts "signal pins: $signal_pins"
