# ===========================================================================
# vxu_slice.shift.sdc  Slice scan shift sign-off mode
# ===========================================================================

set sdc_mode shift
source [file join [file dirname [info script]] vxu_slice.sdc]
