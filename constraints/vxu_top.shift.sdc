# ===========================================================================
# vxu_top.shift.sdc  Cluster top scan shift sign-off mode
# ===========================================================================

set sdc_mode shift
source [file join [file dirname [info script]] vxu_top.sdc]
