# ===========================================================================
# extract.tcl  Parasitics of an ECO round's database
# ===========================================================================

# Extraction drops the router's patches from the wires in memory, and the
# router cannot read such wires back, so it runs in a session of its own.
source flow/scripts/platform.tcl
source flow/vxu_top/settings.tcl

read_corners SS $macro_libs
read_db $::env(ECO_INPUT)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(ECO_SPEF)
