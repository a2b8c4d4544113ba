# ===========================================================================
# floorplan.tcl  Top outline, slice columns, spine macros and pins
# ===========================================================================

source flow/scripts/platform.tcl
source flow/vxu_top/settings.tcl
source flow/scripts/scan_select.tcl
source flow/scripts/bands.tcl

read_platform_lefs $macro_lefs
read_corners SS $macro_libs
read_verilog $::env(FLOW_BUILD)/1_synth.v
link_design $design_name
read_sdc $sdc_file
set_parasitic_estimates

set block [ord::get_db_block]
set db    [ord::get_db]

# ---------------------------------------------------------------------------
# Objects by master
# ---------------------------------------------------------------------------

# Instances of a master, keyed by the index in their name
proc indexed_instances {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    if {![regexp {(\d+)\D*$} [regsub {\.u_macro$} [$inst getName] ""] -> index]} {
      error "no index in [$inst getName]"
    }
    dict set found $index $inst
  }
  return $found
}

set slices        [indexed_instances $slice_master]
set load_buffers  [indexed_instances $load_buffer]
set payloads      [indexed_instances $payload]
if {[dict size $slices] != 4 || [dict size $load_buffers] != 4 || [dict size $payloads] != 2} {
  error "expected 4 slices, 4 load-buffer and 2 payload macros"
}

set slice_cell [$db findMaster $slice_master]
set slice_width  [um [$slice_cell getWidth]]
set slice_height [um [$slice_cell getHeight]]

set bands       [master_bands $slice_cell]
set band_period [band_period $bands]

# Middle of the slice's load-write pins, where its load-buffer macro stands
set pin_heights {}
foreach mterm [$slice_cell getMTerms] {
  if {![string match ldw_data* [$mterm getName]]} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend pin_heights [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
}
set pin_column_centre [expr {([tcl::mathfunc::min {*}$pin_heights] + [tcl::mathfunc::max {*}$pin_heights]) / 2}]

# ---------------------------------------------------------------------------
# Outline from the slices and the spine
# ---------------------------------------------------------------------------
# The north slices start on the band period, so that the bands of all four
# slices and the spine's M6 straps share one pattern of heights, and on the
# 0.192 um pitch common to the M4 and M6 tracks.

set north_y [expr {ceil(($slice_height + $min_channel) / $band_period) * $band_period}]
set channel [expr {$north_y - $slice_height}]
if {$channel > $max_channel} {
  error "channel of $channel um exceeds $max_channel um"
}
set die_height [expr {$north_y + $slice_height}]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $slice_master} continue
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}
foreach inst [scan_candidates $block] {
  set scan_master [$db findMaster [scan_master_name [[$inst getMaster] getName]]]
  set cell_area [expr {$cell_area + [master_area $scan_master] - [master_area [$inst getMaster]]}]
}

foreach lib [$db getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} break
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]

# The spine takes the width between the slice columns and carries the
# top's cells and macros with a slice gap on each side
set spine_width [expr {round(($die_width - 2 * $slice_width) / $site_width) * $site_width}]
if {abs(2 * $slice_width + $spine_width - $die_width) > 1e-6} {
  error "spine of $spine_width um is off the site grid in a die of $die_width um"
}
set spine_x0    $slice_width
set spine_x1    [expr {$slice_width + $spine_width}]
set spine_utilization [expr {($cell_area + $macro_area) / (($spine_width - 2 * $slice_gap) * ($die_height - 2 * $row_height))}]

puts [format "cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "outline %.3f x %.3f um, spine %.3f um, channel %.3f um, spine utilization %.1f%%" \
  $die_width $die_height $spine_width $channel [expr {100.0 * $spine_utilization}]]
if {$spine_utilization > $max_spine_utilization} {
  error [format "spine utilization %.1f%% exceeds %.1f%%" [expr {100.0 * $spine_utilization}] [expr {100.0 * $max_spine_utilization}]]
}

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 $row_height $die_width [expr {$die_height - $row_height}]]
make_platform_tracks

# ---------------------------------------------------------------------------
# Slices
# ---------------------------------------------------------------------------
# Slices 0 and 1 form the west column, 2 and 3 the east one, mirrored so
# that every pin edge faces the spine. The even index is the south slice.

dict for {index inst} $slices {
  set east [expr {$index >= 2}]
  set y    [expr {$index % 2 ? $north_y : 0.0}]
  if {$east} {
    $inst setOrient MY
    $inst setLocation [to_dbu [expr {$die_width - $slice_width}]] [to_dbu $y]
  } else {
    $inst setOrient R0
    $inst setLocation 0 [to_dbu $y]
  }
  $inst setPlacementStatus FIRM
}

# ---------------------------------------------------------------------------
# Spine macros
# ---------------------------------------------------------------------------
# Load-buffer macro k stands at the spine's edge beside slice k, at the
# middle of that slice's pin column; the payload macros stand at the die
# centre, one on each side. Pins face the spine's centre line.

proc snap_to_pitch {value} {
  return [expr {round($value / $::macro_pitch_grid) * $::macro_pitch_grid}]
}

proc place_spine_macro {inst east y_centre} {
  set master [$inst getMaster]
  set width  [um [$master getWidth]]
  set height [um [$master getHeight]]
  set y [snap_to_pitch [expr {$y_centre - $height / 2}]]
  if {$east} {
    $inst setOrient R0
    $inst setLocation [to_dbu [expr {$::spine_x1 - $::slice_gap - $width}]] [to_dbu $y]
  } else {
    $inst setOrient MY
    $inst setLocation [to_dbu [expr {$::spine_x0 + $::slice_gap}]] [to_dbu $y]
  }
  $inst setPlacementStatus FIRM
}

dict for {index inst} $load_buffers {
  set y [expr {($index % 2 ? $north_y : 0.0) + $pin_column_centre}]
  place_spine_macro $inst [expr {$index >= 2}] $y
}
dict for {index inst} $payloads {
  place_spine_macro $inst [expr {$index == 1}] [expr {$die_height / 2}]
}

# Rows only in the spine: cut under every block, then drop the pieces left
# in the channels between slices
cut_rows -halo_width_x $macro_halo_pins -halo_width_y $macro_halo_edge
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box xMax]] <= $spine_x0 + 1e-3 || [um [$box xMin]] >= $spine_x1 - 1e-3} {
    odb::dbRow_destroy $row
  }
}

# The channels are blocked for cells
foreach x_range [list [list 0 $spine_x0] [list $spine_x1 $die_width]] {
  lassign $x_range x0 x1
  create_blockage -region [list $x0 $slice_height $x1 $north_y]
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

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

# Track centres of a layer inside the given spans, every pitch-th track
proc track_slots {layer_name direction spans pitch_tracks clearance} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid  [[ord::get_db_block] findTrackGrid $layer]
  set coordinates [expr {$direction eq "y" ? [$grid getGridY] : [$grid getGridX]}]
  set slots {}
  foreach span $spans {
    lassign $span low high
    set count 0
    foreach value_dbu $coordinates {
      set value [um $value_dbu]
      if {$value < $low + $clearance || $value > $high - $clearance} continue
      if {$count % $pitch_tracks == 0} {
        lappend slots $value
      }
      incr count
    }
  }
  return $slots
}

proc place_group {names layer edge slots} {
  if {[llength $names] > [llength $slots]} {
    error "[llength $names] pins for [llength $slots] slots on the $edge edge"
  }
  set layer_width [um [[[ord::get_db_tech] findLayer $layer] getWidth]]
  set stride [expr {double([llength $slots]) / [llength $names]}]
  set index 0
  foreach name $names {
    set slot [lindex $slots [expr {int($index * $stride)}]]
    switch $edge {
      west  { set location [list 0 $slot];               set size [list $::pin_length $layer_width] }
      east  { set location [list $::die_width $slot];    set size [list $::pin_length $layer_width] }
      north { set location [list $slot $::die_height];   set size [list $layer_width $::pin_length] }
      south { set location [list $slot 0];               set size [list $layer_width $::pin_length] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary -placed_status
    incr index
  }
}

# Bands of both slices of a column, in die coordinates, cut to whole
# routing cells
set column_bands {}
foreach y0 [list 0.0 $north_y] {
  foreach band $bands {
    set low  [expr {ceil(($y0 + [lindex $band 0]) / $route_cell - 1e-6) * $route_cell}]
    set high [expr {floor(($y0 + [lindex $band 1]) / $route_cell + 1e-6) * $route_cell}]
    lappend column_bands [list $low $high]
  }
}
# Bus bits in the bands of the row whose slices use them, the two slices'
# bits interleaved, so that each crosses to its load-buffer macro or from
# its store data without leaving the row. Control pins sit at the channel.
proc band_order {bus controls} {
  for {set bit 0} {$bit < $::slice_count * $::slice_share} {incr bit} {
    set slice [expr {$bit / $::slice_share}]
    set offset [expr {$bit % $::slice_share}]
    set row [expr {$slice % 2}]
    lappend pairs($row,$offset) "${bus}\[$bit\]"
  }
  set order {}
  set control_names [ordered_ports $controls]
  for {set offset 0} {$offset < $::slice_share} {incr offset} {
    lappend order {*}$pairs(0,$offset)
  }
  lappend order {*}$control_names
  for {set offset 0} {$offset < $::slice_share} {incr offset} {
    lappend order {*}$pairs(1,$offset)
  }
  return $order
}

set band_slots [track_slots $pin_layer_band y $column_bands $pin_pitch_band $band_pin_clearance]
place_group [band_order ld_data $band_controls_west] $pin_layer_band west $band_slots
place_group [band_order st_data $band_controls_east] $pin_layer_band east $band_slots

# Edge pins keep clear of the core grid's M5 strap pairs, which reach the
# north and south rows
set spine_span [list [list [expr {$spine_x0 + $slice_gap}] [expr {$spine_x1 - $slice_gap}]]]
set strap_pairs {}
for {set x $m5_offset} {$x < $die_width} {set x [expr {$x + $m5_pitch}]} {
  lappend strap_pairs [list [expr {$x - $m5_width / 2 - $edge_pin_strap_gap}] \
    [expr {$x + $m5_width * 1.5 + $m5_spacing + $edge_pin_strap_gap}]]
}
set edge_slots {}
foreach slot [track_slots $pin_layer_edge x $spine_span $pin_pitch_edge $pin_clearance] {
  set clear 1
  foreach pair $strap_pairs {
    if {$slot > [lindex $pair 0] && $slot < [lindex $pair 1]} {
      set clear 0
      break
    }
  }
  if {$clear} {
    lappend edge_slots $slot
  }
}
place_group [ordered_ports $north_pins] $pin_layer_edge north $edge_slots
place_group [ordered_ports $south_pins] $pin_layer_edge south $edge_slots

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no pin"
  }
}
puts "bands per slice: [llength $bands], band pin slots: [llength $band_slots], edge pin slots: [llength $edge_slots]"

# The band pins' wires run on along their own M6 tracks, so only the
# edge pins, which leave their track by a via, get keep-outs. On the band
# pins they cost the global router a track at every pin (143 overflows).
source flow/scripts/pin_keepouts.tcl
pin_end_keepouts [list $pin_layer_edge]

write_stage 2_1_floorplan
