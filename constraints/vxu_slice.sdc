# ===========================================================================
# vxu_slice.sdc  Slice timing constraints
# ===========================================================================

# A sign-off mode file sets sdc_mode first. Read alone, this is the flow's
# SDC (ps and fF), with the test controls left free.
if {![info exists sdc_mode]} {
  set sdc_mode flow
}

# Timing views of the block are written with no input drivers
if {![info exists sdc_drivers]} {
  set sdc_drivers 1
}

# ---------------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------------

if {$sdc_mode eq "shift"} {
  set clk_period 10000.0
} else {
  set clk_period 1066.667
}
set shift_period 10000.0

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 32 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ---------------------------------------------------------------------------
# Test controls
# ---------------------------------------------------------------------------

# MBIST select is the engine's own register; the flop has only QN, so the
# case value on its output pin is the inverse of the select.
set mbist_select [get_pins -of_objects [get_cells *mbist.mbist_sel*] -filter "direction == output"]
if {![llength $mbist_select]} {
  error "no MBIST select register found"
}

# Port-select pins of the memory wrappers behind the engines' select
# registers, each with the value it carries for a given select. The walk
# passes buffers and inverters and keeps a load only when every endpoint
# it reaches is a macro pin, so a value set there never reaches the clock
# gates that share the register's net.
proc mbist_wrapper_selects {outputs select} {
  set found {}
  foreach output $outputs {
    set count [llength $found]
    set pending [list $output [expr {[get_property $output lib_pin_name] eq "QN" ? !$select : $select}]]
    while {[llength $pending]} {
      set pending [lassign $pending driver value]
      foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $driver] -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
          set next [get_pins -of_objects $cell -filter "direction == output"]
          lappend pending $next [expr {[get_property $cell is_inverter] ? !$value : $value}]
          continue
        }
        set ends [get_fanout -from $load -endpoints_only -flat -trace_arcs all]
        set macro_pins 0
        foreach end $ends {
          set end_cell [get_cells -quiet -of_objects $end]
          if {$end_cell ne "" && [get_property $end_cell is_memory]} {
            incr macro_pins
          }
        }
        if {$macro_pins && $macro_pins == [llength $ends]} {
          lappend found $load $value
        }
      }
    }
    if {[llength $found] == $count} {
      error "no memory wrapper select found behind [get_full_name $output]"
    }
  }
  return $found
}

if {$sdc_mode eq "func" || $sdc_mode eq "mbist"} {
  # Functional capture: scan shift off and the reset bypass closed
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}
if {$sdc_mode eq "func"} {
  # Macros on their functional port; the MBIST port is idle in this mode
  set_case_analysis 1 $mbist_select
}
if {$sdc_mode eq "mbist"} {
  # Macros on their MBIST port; the functional port is idle in this mode.
  # The value goes on the wrappers' select pins, not on the register,
  # whose net also reaches the enables of the engine and root clock gates:
  # OpenSTA stops the clock at a gate whose enable is constant 1.
  foreach {pin value} [mbist_wrapper_selects $mbist_select 1] {
    set_case_analysis $value $pin
  }
}

# ---------------------------------------------------------------------------
# Drivers, loads and derates
# ---------------------------------------------------------------------------

if {$sdc_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register-file macro has a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------
# The top loads each broadcast copy (iss_, ldw_, cg_en) into a register
# placed at this slice's pins and captures std_data in the spine beside
# them, so one register stage spans the boundary. With LVT flops at SS and
# the 5% late derate:
#
#   top flop clock to QN                    57 ps
#   BUFx4 into the pin, 5 fF                37 ps
#   wire of 10 um or less                    1 ps
#   register spread about the mean arrival  30 ps
#   total                                  125 ps, budget 160 ps (15%)
#
# rst_n, mbist_start and the MBIST status run about 120 um between the
# pins and the spine centre: 57 ps launch, three repeated 40 um segments at
# 35 ps and 30 ps spread give 190 ps, budget 320 ps (30%). The scan and
# test ports come from the top's south pins, whose own budget is 320 ps,
# plus up to 200 ps of repeated wire across the top: budget 533 ps (50%).

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Issue broadcast, load write and root gate enable
set broadcast_inputs [get_ports {cg_en iss_* ldw_*}]
set_input_delay {*}$outside -max 160 $broadcast_inputs
set_input_delay {*}$outside -min 0   $broadcast_inputs

# Store data
set_output_delay {*}$outside -max 160 [get_ports std_data*]
set_output_delay {*}$outside -min 0   [get_ports std_data*]

# Reset and MBIST
set_input_delay  {*}$outside -max 320 [get_ports {rst_n mbist_start}]
set_input_delay  {*}$outside -min 0   [get_ports {rst_n mbist_start}]
set_output_delay {*}$outside -max 320 [get_ports {mbist_done* mbist_fail* mbist_running}]
set_output_delay {*}$outside -min 0   [get_ports {mbist_done* mbist_fail* mbist_running}]

# Scan and test
set_input_delay  {*}$outside -max 533 [get_ports {scan_en test_mode scan_in*}]
set_input_delay  {*}$outside -min 0   [get_ports {scan_en test_mode scan_in*}]
set_output_delay {*}$outside -max 533 [get_ports scan_out*]
set_output_delay {*}$outside -min 0   [get_ports scan_out*]

# ---------------------------------------------------------------------------
# Test controls where they are free
# ---------------------------------------------------------------------------

if {$sdc_mode eq "flow" || $sdc_mode eq "shift"} {
  # scan_en and test_mode change only in test, where every clock runs at
  # the shift period (there is no at-speed scan capture), so their paths
  # are bounded to that period wherever they are left free.
  set_max_delay $shift_period -ignore_clock_latency -from [get_ports {scan_en test_mode}]
}
