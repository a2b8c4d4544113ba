# ===========================================================================
# floorplan.tcl  Slice outline, register-file columns, bands and pins
# ===========================================================================

source flow/scripts/platform.tcl
source flow/vxu_slice/settings.tcl
source flow/scripts/scan_select.tcl

read_platform_lefs $macro_lefs
read_corners SS $macro_libs
read_verilog $::env(FLOW_BUILD)/1_synth.v
link_design $design_name
read_sdc $sdc_file
set_parasitic_estimates

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ---------------------------------------------------------------------------
# Outline from the counted cells
# ---------------------------------------------------------------------------
# Cell area counts each flop that scan will swap at its scan size, so the
# core is sized for the netlist that is placed.

set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}
set scan_flops [scan_candidates $block]
foreach inst $scan_flops {
  set scan_master [[ord::get_db] findMaster [scan_master_name [[$inst getMaster] getName]]]
  set cell_area [expr {$cell_area + [master_area $scan_master] - [master_area [$inst getMaster]]}]
}

set register_master [[ord::get_db] findMaster $register_file]
set macro_width  [um [$register_master getWidth]]
set macro_height [um [$register_master getHeight]]

# Copies are stacked on the M4 track pitch, which leaves gaps of under
# 50 nm between them.
set macro_step   [expr {ceil($macro_height / $macro_pitch_grid - 1e-9) * $macro_pitch_grid}]
set column_count 3
set column_height [expr {($column_count - 1) * $macro_step + $macro_height}]

set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} break
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set die_width  [expr {ceil(sqrt($core_area / $aspect_ratio) / $site_width) * $site_width}]

set core_height [expr {ceil($core_area / $die_width / $row_height) * $row_height}]

# One spare row height at the north and south edges keeps the outer rails
# inside the die, where the grid can drop vias on them.
set die_height [expr {$core_height + 2 * $row_height}]

# Macro origins sit on the M4 pitch so that every copy's pins lie on
# tracks, which leaves the column less than one pitch short of the edge.
set top_origin [expr {floor(($die_height - $macro_height) / $macro_pitch_grid + 1e-9) * $macro_pitch_grid}]
set pin_band [expr {$top_origin + $macro_height - $column_height}]
if {$pin_band < $min_pin_band} {
  error "south band of $pin_band um is below $min_pin_band um"
}

puts [format "cells %.1f um2, macros %.1f um2, scan flops %d" $cell_area $macro_area [llength $scan_flops]]
puts [format "outline %.3f x %.3f um, south band %.3f um, utilization %.1f%%" \
  $die_width $die_height $pin_band [expr {100.0 * ($cell_area + $macro_area) / ($die_width * $core_height)}]]

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 $row_height $die_width [expr {$die_height - $row_height}]]
make_platform_tracks

# ---------------------------------------------------------------------------
# Register-file columns
# ---------------------------------------------------------------------------
# Even-half copies stand flush with the outer (west) edge, mirrored so that
# their pins face east; odd-half copies stand flush with the spine-facing
# (east) edge in R0, pins facing west. Both columns are flush with the north
# edge and ordered by read port from north to south.

proc column_of {pattern} {
  set found {}
  foreach inst $::macros {
    if {[string match $pattern [$inst getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  if {[llength $found] != $::column_count} {
    error "expected $::column_count macros matching $pattern, found [llength $found]"
  }
  return [lmap item [lsort -index 0 $found] {lindex $item 1}]
}

set slot 0
foreach inst [column_of $even_macros] {
  set y [expr {$top_origin - $slot * $macro_step}]
  $inst setOrient MY
  $inst setLocation 0 [to_dbu $y]
  incr slot
}
set slot 0
foreach inst [column_of $odd_macros] {
  set y [expr {$top_origin - $slot * $macro_step}]
  $inst setOrient R0
  $inst setLocation [to_dbu [expr {$die_width - $macro_width}]] [to_dbu $y]
  incr slot
}
foreach inst $macros {
  $inst setPlacementStatus FIRM
}

# Rows stop short of each column, wider on the pin side for access buffers
cut_rows -halo_width_x $macro_halo_pins -halo_width_y $macro_halo_edge

# ---------------------------------------------------------------------------
# M6 bands left to the top
# ---------------------------------------------------------------------------

set m6 [$tech findLayer M6]
set band_list {}
for {set y $band_offset} {$y < $die_height} {set y [expr {$y + $band_period}]} {
  set top [expr {min($y + $band_height, $die_height)}]
  odb::dbObstruction_create $block $m6 0 [to_dbu $y] [to_dbu $die_width] [to_dbu $top]
  lappend band_list [list $y $top]
}
puts "reserved M6 bands: [llength $band_list]"

# ---------------------------------------------------------------------------
# Pins on the spine-facing edge
# ---------------------------------------------------------------------------

# Track centres on a layer between two heights, clear of bands and straps
proc pin_slots {layer_name y_low y_high pitch_tracks avoid} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid  [[ord::get_db_block] findTrackGrid $layer]
  set slots {}
  set count 0
  foreach y_dbu [$grid getGridY] {
    set y [um $y_dbu]
    if {$y < $y_low || $y > $y_high} continue
    set clear 1
    foreach span $avoid {
      lassign $span low high
      if {$y > $low - $::pin_clearance && $y < $high + $::pin_clearance} {
        set clear 0
        break
      }
    }
    if {!$clear} continue
    if {$count % $pitch_tracks == 0} {
      lappend slots $y
    }
    incr count
  }
  return $slots
}

# Ports matching each pattern in turn, bus bits in index order
proc ordered_ports {patterns} {
  set found {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[$bterm getSigType] in {POWER GROUND}} continue
      if {[lsearch -exact $found $name] >= 0} continue
      if {[string match $pattern $name]} {
        set index 0
        regexp {\[(\d+)\]$} $name -> index
        lappend group [list [regsub {\[\d+\]$} $name ""] $index $name]
      }
    }
    foreach item [lsort -index 1 -integer [lsort -index 0 $group]] {
      lappend found [lindex $item 2]
    }
  }
  return $found
}

proc place_edge_pins {names layer slots} {
  if {[llength $names] > [llength $slots]} {
    error "[llength $names] pins for [llength $slots] slots on $layer"
  }
  set layer_width [um [[[ord::get_db_tech] findLayer $layer] getWidth]]
  # Spread the group evenly over its slots
  set stride [expr {double([llength $slots]) / [llength $names]}]
  set index 0
  foreach name $names {
    set y [lindex $slots [expr {int($index * $stride)}]]
    place_pin -pin_name $name -layer $layer -location [list $::die_width $y] \
      -pin_size [list $::pin_length $layer_width] -force_to_die_boundary -placed_status
    incr index
  }
}

set m6_straps {}
for {set y $band_offset} {$y < $die_height} {set y [expr {$y + $band_period}]} {
  foreach offset [list $m6_vdd_offset $m6_vss_offset] {
    lappend m6_straps [list [expr {$y + $offset - $m6_width / 2}] [expr {$y + $offset + $m6_width / 2}]]
  }
}

set column_slots [pin_slots $pin_layer_column [expr {$pin_band + 1.0}] [expr {$die_height - 1.0}] \
  $pin_pitch_column [concat $band_list $m6_straps]]
set band_slots [pin_slots $pin_layer_band 1.0 [expr {$pin_band - 1.0}] $pin_pitch_band {}]

# The clock pin takes the slot nearest the middle of the edge
set middle [lindex [lsort -real -index 1 [lmap y $column_slots {list $y [expr {abs($y - $die_height / 2)}]}]] 0 0]
place_edge_pins $clock_port $pin_layer_column [list $middle]
set column_slots [lsearch -all -inline -exact -not -real $column_slots $middle]

set column_ports [ordered_ports $column_pins]
set band_ports   [ordered_ports $band_pins]
place_edge_pins [lreverse $column_ports] $pin_layer_column $column_slots
place_edge_pins [lreverse $band_ports] $pin_layer_band $band_slots

set placed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no pin"
  }
  incr placed
}
puts "pins placed: $placed"

source flow/scripts/pin_keepouts.tcl
pin_end_keepouts [list $pin_layer_band $pin_layer_column]

write_stage 2_1_floorplan
