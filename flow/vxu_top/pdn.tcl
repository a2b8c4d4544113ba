# ===========================================================================
# pdn.tcl  Top power grid, M1 to M9, and slice supply joins
# ===========================================================================

source flow/scripts/platform.tcl
source flow/vxu_top/settings.tcl
source flow/scripts/bands.tcl

read_db $::env(FLOW_BUILD)/2_3_tapcell.odb
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------
# Spine rails and straps up to M6 follow the slice's pattern, so that the
# spine's M6 straps meet the slices' M6 supply pins end to end and stay
# out of the bands. M7 crosses the whole die and drops on every M6 strap.
# M8 and M9 carry no signals and form a mesh of both rails under the bump
# arrays. Offsets count from the core, whose origin pdngen uses.

set band_period [band_period [master_bands [[ord::get_db] findMaster $slice_master]]]
set core_x [um [[$block getCoreArea] xMin]]
set core_y [um [[$block getCoreArea] yMin]]

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing \
  -pitch $m5_pitch -offset $m5_offset -starts_with POWER
add_pdn_stripe -grid core -layer M6 -width $m6_width \
  -spacing [expr {$m6_vss_offset - $m6_vdd_offset - $m6_width}] \
  -pitch $band_period -offset [expr {$m6_vdd_offset - $core_y}] -starts_with POWER
add_pdn_stripe -grid core -layer M7 -width $m7_width \
  -spacing [expr {$m7_pitch / 2 - $m7_width}] -pitch $m7_pitch -offset $m7_offset -starts_with POWER
add_pdn_stripe -grid core -layer M8 -width $mesh_width \
  -spacing [expr {$mesh_pitch / 2 - $mesh_width}] -pitch $mesh_pitch \
  -offset [expr {$m8_vdd_centre - $core_y}] -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $mesh_width \
  -spacing [expr {$mesh_pitch / 2 - $mesh_width}] -pitch $mesh_pitch \
  -offset [expr {$m9_vdd_centre - $core_x}] -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default cut arrays break V6 and V8 spacing in the deck
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------------------
# Macros and slices
# ---------------------------------------------------------------------------
# The register files draw about 7 mW each through their M4 rails, more
# than the spine's M6 straps at the band period can carry, so each has M6
# straps of its own that land on the M7 straps above.

define_pdn_grid -name memories -voltage_domains CORE -macro -cells [list $load_buffer $payload] \
  -halo [list $macro_halo_edge $macro_halo_edge $macro_halo_edge $macro_halo_edge]
add_pdn_stripe -grid memories -layer M5 -width $macro_m5_width -spacing $macro_m5_spacing \
  -pitch $macro_m5_pitch -offset $macro_m5_offset -starts_with POWER
add_pdn_stripe -grid memories -layer M6 -width $macro_m6_width \
  -spacing [expr {$macro_m6_pitch / 2 - $macro_m6_width}] -pitch $macro_m6_pitch \
  -offset $macro_m6_offset -starts_with POWER
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
add_pdn_connect -grid memories -layers {M6 M7} -cut_pitch 0.078

# Over the slices the slices' own M7 set replaces the core grid's. Its
# offsets count from each slice's west edge, mirrored or not. It starts on
# VSS 2.6 um in, so that the VSS pins end close to a strap while the band
# pins' M7 jogs keep the tracks at the die edges.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells $slice_master
add_pdn_stripe -grid slices -layer M7 -width $m7_width \
  -spacing [expr {$m7_pitch / 2 - $m7_width}] -pitch $m7_pitch \
  -offset $slice_m7_offset -starts_with GROUND
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slices -layers {M7 M8}

pdngen

source flow/scripts/macro_vias.tcl
odd_height_vias

check_power_grid -net VDD
check_power_grid -net VSS

write_stage 2_4_pdn
