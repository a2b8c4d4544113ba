# ===========================================================================
# pdn.tcl  Slice power grid, M1 to M6
# ===========================================================================

source flow/scripts/platform.tcl
source flow/vxu_slice/settings.tcl

read_db $::env(FLOW_BUILD)/2_3_tapcell.odb

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Standard-cell grid
# ---------------------------------------------------------------------------
# M6 straps stand only between the bands left to the top: one VDD and one
# VSS strap in each band period. They reach the edges and are the slice's
# supply pins, which the top joins from M7. Strap offsets count from the
# core, one row above the die.
set core_y [um [[[ord::get_db_block] getCoreArea] yMin]]

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing \
  -pitch $m5_pitch -offset $m5_offset -starts_with POWER -extend_to_boundary
add_pdn_stripe -grid core -layer M6 -width $m6_width \
  -spacing [expr {$m6_vss_offset - $m6_vdd_offset - $m6_width}] \
  -pitch $band_period -offset [expr {$band_offset + $m6_vdd_offset - $core_y}] \
  -starts_with POWER -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ---------------------------------------------------------------------------
# Register-file macros
# ---------------------------------------------------------------------------
# The macros' rails are on M4; M5 straps cross each column and land on M6.

define_pdn_grid -name registers -voltage_domains CORE -macro -cells $register_file \
  -halo [list $macro_halo_edge $macro_halo_edge $macro_halo_edge $macro_halo_edge]
add_pdn_stripe -grid registers -layer M5 -width $macro_m5_width -spacing $macro_m5_spacing \
  -pitch $macro_m5_pitch -offset $macro_m5_offset -starts_with POWER
add_pdn_connect -grid registers -layers {M4 M5}
add_pdn_connect -grid registers -layers {M5 M6}

pdngen

source flow/scripts/macro_vias.tcl
odd_height_vias

# pdngen pins every strap and rail that meets the edge; the slice's supply
# pins are rebuilt from the M6 straps alone.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M6"} {
        lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach shape $shapes {
    odb::dbBox_create $bpin {*}$shape
  }
  $bpin setPlacementStatus FIRM
}

check_power_grid -net VDD
check_power_grid -net VSS

write_stage 2_4_pdn
