# ===========================================================================
# cell_boxes.tcl  Name, master and placed box of every cell of a database
# ===========================================================================
# Run as: CELL_DB=X.odb CELL_BOXES=OUT.txt openroad -no_init -exit cell_boxes.tcl
# Each line: name master xmin ymin xmax ymax, in um. scripts/drc_windows.py
# compares two such lists to find the cells that an ECO added or moved.

read_db $::env(CELL_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(CELL_BOXES) w]
set count 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  puts $out [format "%s %s %.3f %.3f %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  incr count
}
close $out
if {$count == 0} {
  puts "cell_boxes: $::env(CELL_DB) holds no cells"
  exit 1
}
puts "cell_boxes: $count cells"
