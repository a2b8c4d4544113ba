# ===========================================================================
# vxu_slice.mbist.sdc  Slice at-speed MBIST sign-off mode
# ===========================================================================

set sdc_mode mbist
source [file join [file dirname [info script]] vxu_slice.sdc]
