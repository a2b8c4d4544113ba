# ===========================================================================
# vxu_top.func.sdc  Cluster top functional sign-off mode
# ===========================================================================

set sdc_mode func
source [file join [file dirname [info script]] vxu_top.sdc]
