# ===========================================================================
# layout_boxes.tcl  Instance boxes and signal nets of a database
# ===========================================================================
# BOXES_DB=FILE BOXES_CSV=FILE openroad -no_init -exit layout_boxes.tcl

read_db $::env(BOXES_DB)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

proc microns {box} {
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    format %.3f [expr {$value / $::micron}]
  }
}

set out [open $::env(BOXES_CSV) w]
puts $out "name,master,type,orient,x0,y0,x1,y1,nets"
puts $out "[$block getName],,DIE,R0,[join [microns [$block getDieArea]] ,],"

# Fill, taps and tie cells say nothing about the units
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type ni {CORE BLOCK}} {
    continue
  }
  set nets {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets [$net getId]
    }
  }
  puts $out [join [list [$inst getName] [$master getName] $type [$inst getOrient] \
                        {*}[microns [$inst getBBox]] [lsort -integer -unique $nets]] ,]
}

close $out
puts "wrote $::env(BOXES_CSV)"
