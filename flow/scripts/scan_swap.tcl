# ===========================================================================
# scan_swap.tcl  Replace plain flops with scan flops
# ===========================================================================

source flow/scripts/platform.tcl
source flow/$::env(FLOW_LEVEL)/settings.tcl
source flow/scripts/scan_select.tcl

read_corners SS $macro_libs
read_db $::env(FLOW_BUILD)/2_1_floorplan.odb
read_sdc $sdc_file

set block [ord::get_db_block]

# DFFHQN and SDFH share D, CLK and QN with the same polarity, so each flop
# is rebuilt on the scan master with its nets. SI and SE stay open until
# the chains are stitched after global placement.
set swapped 0
foreach inst [scan_candidates $block] {
  set name   [$inst getName]
  set master [[ord::get_db] findMaster [scan_master_name [[$inst getMaster] getName]]]
  set nets   {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  incr swapped
}

set plain 0
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    incr plain
  }
}
puts "scan flops: $swapped, flops left unscanned: $plain"

write_stage 2_2_scan_swap
