# ===========================================================================
# scan_select.tcl  Flops that become scan flops
# ===========================================================================

proc scan_master_name {name} {
  regsub {^DFFHQNx(\d)_} $name {SDFHx\1_}
}

# Rising-edge flops outside the synchronizers and the unscanned clocks
proc scan_candidates {block} {
  set excluded {}
  foreach clock $::unscanned_clocks {
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
      dict set excluded [[sta::sta_to_db_inst $cell] getName] 1
    }
  }
  set found {}
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx[123]_ASAP7_75t_} [[$inst getMaster] getName]]} continue
    if {[regexp $::unscanned_flops [$inst getName]]} continue
    if {[dict exists $excluded [$inst getName]]} continue
    lappend found $inst
  }
  return $found
}
