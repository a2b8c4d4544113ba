# ===========================================================================
# vxu_slice.func.sdc  Slice functional sign-off mode
# ===========================================================================

set sdc_mode func
source [file join [file dirname [info script]] vxu_slice.sdc]
