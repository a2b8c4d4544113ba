# ===========================================================================
# abstract.tcl  Slice LEF and timing view for the top
# ===========================================================================

source flow/scripts/platform.tcl
source flow/vxu_slice/settings.tcl
source flow/scripts/view_checks.tcl

# One corner a session, so that each view keeps its own clock to output
set corner $::env(ABSTRACT_CORNER)
set views  $::env(FLOW_BUILD)/abstract
file mkdir $views
read_corners $corner $macro_libs

# The clock pin's drive would be counted into every arc
set sdc_drivers 0

# ---------------------------------------------------------------------------
# Routed slice
# ---------------------------------------------------------------------------
# The views are timed on the routed slice with its extracted parasitics.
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
# The slice will route M1 to M6, so those layers are blocked whole except
# the M6 bands left to the top. Pins are the placed ones: signals on the
# spine-facing edge and the M6 supply straps.

set block [ord::get_db_block]
set die   [$block getDieArea]
set width  [um [$die xMax]]
set height [um [$die yMax]]

proc rect {box} {
  format "RECT %.3f %.3f %.3f %.3f ;" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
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
puts $lef [format "  SIZE %.3f BY %.3f ;" $width $height]
puts $lef "  SYMMETRY X Y ;"

foreach bterm [$block getBTerms] {
  set type [$bterm getSigType]
  puts $lef "  PIN [$bterm getName]"
  puts $lef "    DIRECTION [string toupper [$bterm getIoType]] ;"
  puts $lef "    USE $type ;"
  if {$type in {POWER GROUND}} {
    puts $lef "    SHAPE ABUTMENT ;"
  }
  foreach bpin [$bterm getBPins] {
    puts $lef "    PORT"
    foreach box [$bpin getBoxes] {
      puts $lef "      LAYER [[$box getTechLayer] getName] ;"
      puts $lef "        [rect $box]"
    }
    puts $lef "    END"
  }
  puts $lef "  END [$bterm getName]"
}

puts $lef "  OBS"
foreach layer {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5} {
  puts $lef "    LAYER $layer ;"
  puts $lef [format "      RECT 0.000 0.000 %.3f %.3f ;" $width $height]
}

set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M6"} {
    lappend bands [list [um [$box yMin]] [um [$box yMax]]]
  }
}
puts $lef "    LAYER M6 ;"
set free_start 0.0
foreach band [lsort -real -index 0 $bands] {
  lassign $band low high
  if {$low > $free_start} {
    puts $lef [format "      RECT 0.000 %.3f %.3f %.3f ;" $free_start $width $low]
  }
  set free_start $high
}
if {$free_start < $height} {
  puts $lef [format "      RECT 0.000 %.3f %.3f %.3f ;" $free_start $width $height]
}
puts $lef "  END"
puts $lef "END $design_name"
puts $lef ""
puts $lef "END LIBRARY"
close $lef
puts "bands open to the top: [llength $bands]"
