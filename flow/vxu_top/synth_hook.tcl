# ===========================================================================
# synth_hook.tcl  Top synthesis fix-ups before the netlist is written
# ===========================================================================

# The slice's genvars reach its black-box instances as parameters, which
# OpenSTA's netlist reader refuses, so they are dropped here.
set dump [tee -q -s result.string dump t:vxu_slice]
foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $dump] {
  setparam -unset $name t:vxu_slice
}
