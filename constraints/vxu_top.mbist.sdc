# ===========================================================================
# vxu_top.mbist.sdc  Cluster top at-speed MBIST sign-off mode
# ===========================================================================

set sdc_mode mbist
source [file join [file dirname [info script]] vxu_top.sdc]
