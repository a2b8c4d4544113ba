# ===========================================================================
# platform.tcl  ASAP7 views, corners and parasitics
# ===========================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set tech_lef     $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs    [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set site_name    asap7sc7p5t
set tap_master   TAPCELL_ASAP7_75t_L
set flavors      {LVT RVT SLVT}

suppress_message STA 1212

# Liberty of every flavour at one corner (SS, TT or FF)
proc corner_libraries {corner} {
  set files {}
  foreach vt $::flavors {
    foreach family {AO INVBUF OA SIMPLE SEQ} {
      # RVT FF has a second, later release of SIMPLE; the first matches the
      # other corners and sign-off's views
      lappend files [lindex [lsort [glob $::lib_dir/asap7sc7p5t_${family}_${vt}_${corner}_nldm_*.lib*]] 0]
    }
  }
  return $files
}

# Cells and macros at each corner; macro_libs maps a corner to its files
proc read_corners {corners macro_libs} {
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set files [concat [corner_libraries $corner] [dict get $macro_libs $corner]]
    foreach file $files {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $file
      } else {
        read_liberty $file
      }
    }
  }
}

proc read_platform_lefs {macro_lefs} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $macro_lefs] {
    read_lef $lef
  }
}

proc set_flow_dont_use {} {
  foreach pattern $::env(DONT_USE_CELLS) {
    set cells [get_lib_cells -quiet $pattern]
    if {[llength $cells]} {
      set_dont_use $cells
    }
  }
}

proc set_parasitic_estimates {} {
  source $::platform_dir/setRC.tcl
  # Clock nets are routed on M5, far below the platform's clock estimate
  set_wire_rc -clock -layer M5
}

# Tracks of the platform, from its own script
proc make_platform_tracks {} {
  source $::platform_dir/openRoad/make_tracks.tcl
}

proc dbu {} {
  return [[ord::get_db_tech] getDbUnitsPerMicron]
}

proc um {value} {
  return [expr {double($value) / [dbu]}]
}

proc to_dbu {value} {
  return [expr {round($value * [dbu])}]
}

proc master_area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

proc write_stage {name} {
  write_db $::env(FLOW_BUILD)/$name.odb
}
