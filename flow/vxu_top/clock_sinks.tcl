# ===========================================================================
# clock_sinks.tcl  Slice clock branch up the spine
# ===========================================================================

source flow/vxu_top/gate_clones.tcl

# ---------------------------------------------------------------------------
# Slice insertion delay from its slow view
# ---------------------------------------------------------------------------
# The view's clk pin carries the slice's own tree as min and max clock tree
# paths, whose mean the branch below is clocked ahead of the registers by.

set view [open $slice_views/${slice_master}_$slow_corner.lib]
set text [read $view]
close $view
set paths {}
foreach kind {min_clock_tree_path max_clock_tree_path} {
  set pattern [format {timing_type : %s;\s*cell_rise\(scalar\)\s*.\s*values\("([0-9.]+)"\)} $kind]
  if {![regexp $pattern $text -> value]} {
    error "no $kind on the clock pin of $slice_master's $slow_corner view"
  }
  lappend paths $value
}
set slice_insertion [expr {([lindex $paths 0] + [lindex $paths 1]) / 2.0}]
puts [format "slice insertion from its view: %.1f ps (min %.1f, max %.1f)" $slice_insertion {*}$paths]

# ---------------------------------------------------------------------------
# Slice branch
# ---------------------------------------------------------------------------
# A buffer by the clk pin on the south edge drives the spine up to a buffer
# at the die centre, which feeds one buffer on the spine's centre line at
# the height of each pair of slice clock pins. Each of those drives the
# west and the east slice of its pair over equal wires, so the four slices
# are clocked together. The branch's first input is left open while the
# tree is built, so that the tree builder takes none of it for a sink, and
# it then joins the tree like a macro, ahead of the registers by the
# slices' insertion and the branch's own delay.

set die        [$block getDieArea]
set centre_x   [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y   [expr {([$die yMin] + [$die yMax]) / 2}]
set clock_port [$block findBTerm clk]
set port_box   [$clock_port getBBox]
set port_x     [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set branch_master [[ord::get_db] findMaster $branch_buffer]

proc branch_buffer {name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $::branch_master $name]
  $inst setLocation [expr {int($x - [$::branch_master getWidth] / 2)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  set output_net [odb::dbNet_create [ord::get_db_block] ${name}_out]
  $output_net setSigType CLOCK
  [$inst findITerm Y] connect $output_net
  return $inst
}

set south  [branch_buffer slice_clock_south $port_x [expr {[$port_box yMin] + [to_dbu $branch_port_offset]}]]
set centre [branch_buffer slice_clock_centre $centre_x $centre_y]
[$centre findITerm A] connect [[$south findITerm Y] getNet]

set pairs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $slice_master} continue
  set iterm [$inst findITerm clk]
  dict lappend pairs [expr {round([um [lindex [$iterm getAvgXY] 2]])}] $iterm
}
dict for {height iterms} $pairs {
  set row [branch_buffer slice_clock_row_$height $centre_x [lindex [[lindex $iterms 0] getAvgXY] 2]]
  [$row findITerm A] connect [[$centre findITerm Y] getNet]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect [[$row findITerm Y] getNet]
  }
  puts "slice clock row at $height um: [lmap iterm $iterms {[$iterm getInst] getName}]"
}

# The branch's own buffers stand in for a macro's local buffer
lappend macro_clocks [list [$south findITerm A] [[$clock_port getNet] getName] direct]
lappend macro_clock_advance $branch_buffer [expr {$slice_insertion + $branch_delay}]

# ---------------------------------------------------------------------------
# Clock delay chains
# ---------------------------------------------------------------------------
# The branch reaches the slices' registers about 390 ps after the clk pin
# at SS, some 30 ps after the mean of the top's registers. A short chain
# at the clk pin ahead of the top's own tree closes that gap; the branch
# stays on the pin's net. reg_clk is divided from clk outside the cluster
# with aligned edges, and the register port and the core trade data every
# reg_clk cycle. Its own tree is a few buffers deep against clk's clock
# gates, so a longer chain at its pin brings its registers near clk's.

proc delay_chain {port_name master_name stages} {
  set block [ord::get_db_block]
  set previous_net [[$block findBTerm $port_name] getNet]
  set delay_master [[ord::get_db] findMaster $master_name]
  set delay_box [[$block findBTerm $port_name] getBBox]
  for {set i 0} {$i < $stages} {incr i} {
    set inst [odb::dbInst_create $block $delay_master ${port_name}_delay_$i]
    $inst setLocation [$delay_box xMin] [expr {[$delay_box yMin] + [to_dbu $::branch_port_offset]}]
    $inst setPlacementStatus PLACED
    set next_net [odb::dbNet_create $block ${port_name}_delay_${i}_out]
    $next_net setSigType CLOCK
    foreach iterm [$previous_net getITerms] {
      if {[$iterm isOutputSignal]} continue
      $iterm disconnect
      $iterm connect $next_net
    }
    [$inst findITerm A] connect $previous_net
    [$inst findITerm Y] connect $next_net
    set previous_net $next_net
  }
  puts "$port_name delay chain: $stages x $master_name"
}

delay_chain clk     $clock_delay_buffer $core_clock_delay_stages
delay_chain reg_clk $clock_delay_buffer $register_clock_delay_stages
