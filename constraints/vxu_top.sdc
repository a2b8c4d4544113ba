# ===========================================================================
# vxu_top.sdc  Cluster top timing constraints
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
# Clocks
# ---------------------------------------------------------------------------

if {$sdc_mode eq "shift"} {
  set clk_period     10000.0
  set reg_clk_period 10000.0
} else {
  set clk_period     1066.667
  set reg_clk_period 2133.333
}
set tck_period   10000.0
set shift_period 10000.0

create_clock -name clk     -period $clk_period     [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
create_clock -name tck     -period $tck_period     [get_ports tck]

set_clock_uncertainty -setup 32 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# reg_clk is divided from clk outside the cluster with aligned rising
# edges, so the two are timed together as ordinary synchronous clocks.

# ---------------------------------------------------------------------------
# Test controls
# ---------------------------------------------------------------------------

# MBIST select is a register in each of the top's two engines; the flops
# have only QN, so the case value on their output pins is the inverse.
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
  # Functional capture: scan shift off and the reset bypasses closed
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

# Payload and load-buffer macros have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_32x46 */fakeregfile_64x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeregfile_32x46 */fakeregfile_64x64}]

# ---------------------------------------------------------------------------
# Core clock ports
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Dispatch; disp_ready and disp_ld_ready take the input figure
set_input_delay  {*}$outside -max 430 [get_ports disp_* -filter "direction == input"]
set_input_delay  {*}$outside -min 0   [get_ports disp_* -filter "direction == input"]
set_output_delay {*}$outside -max 430 [get_ports disp_* -filter "direction == output"]
set_output_delay {*}$outside -min 0   [get_ports disp_* -filter "direction == output"]

# Load data; ld_ready takes the input figure
set_input_delay  {*}$outside -max 580 [get_ports ld_* -filter "direction == input"]
set_input_delay  {*}$outside -min 0   [get_ports ld_* -filter "direction == input"]
set_output_delay {*}$outside -max 580 [get_ports ld_* -filter "direction == output"]
set_output_delay {*}$outside -min 0   [get_ports ld_* -filter "direction == output"]

# Store data
set_output_delay {*}$outside -max 530 [get_ports st_*]
set_output_delay {*}$outside -min 0   [get_ports st_*]

# Completion
set_output_delay {*}$outside -max 480 [get_ports cmpl_*]
set_output_delay {*}$outside -min 0   [get_ports cmpl_*]

# Scan and test, from the tester through the south pins
set_input_delay  {*}$outside -max 320 [get_ports {scan_en test_mode scan_in*}]
set_input_delay  {*}$outside -min 0   [get_ports {scan_en test_mode scan_in*}]
set_output_delay {*}$outside -max 320 [get_ports scan_out*]
set_output_delay {*}$outside -min 0   [get_ports scan_out*]

# Core reset
set_input_delay {*}$outside -max 320 [get_ports rst_n]
set_input_delay {*}$outside -min 0   [get_ports rst_n]

# ---------------------------------------------------------------------------
# Register port
# ---------------------------------------------------------------------------

set outside [at_mean_arrival reg_clk]

set_input_delay  {*}$outside -max 1070 [get_ports s_axi_* -filter "direction == input"]
set_input_delay  {*}$outside -min 0    [get_ports s_axi_* -filter "direction == input"]
set_output_delay {*}$outside -max 1070 [get_ports s_axi_* -filter "direction == output"]
set_output_delay {*}$outside -min 0    [get_ports s_axi_* -filter "direction == output"]

set_input_delay {*}$outside -max 320 [get_ports reg_rst_n]
set_input_delay {*}$outside -min 0   [get_ports reg_rst_n]

# ---------------------------------------------------------------------------
# Test access port
# ---------------------------------------------------------------------------
# The tester drives tms and tdi on the falling edge of tck and samples tdo
# on the rising edge. tdo leaves on the falling edge, so the half period
# from there to the sampling edge is split evenly.

set outside [at_mean_arrival tck]

set_input_delay  {*}$outside -max 5000 [get_ports {tms tdi trst_n}]
set_input_delay  {*}$outside -min 0    [get_ports {tms tdi trst_n}]
set_output_delay {*}$outside -max 2500 [get_ports tdo]
set_output_delay {*}$outside -min 0    [get_ports tdo]

# ---------------------------------------------------------------------------
# Crossings and asynchronous inputs
# ---------------------------------------------------------------------------

# tck meets clk only in the TAP handshake. Request and acknowledge pass
# two-stage synchronizers, and the command and status data they qualify
# are held stable while the request is up, so each direction is bounded
# to one core period and has no hold check between the unrelated clocks.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

# rst_n and reg_rst_n are asynchronous at the pins and reach the first
# stage of their own synchronizer, bounded to one period of that clock.
# Through the test-mode bypass they reach every register, and the tester
# holds them for whole shift cycles, so those paths are bounded to the
# shift period. No path from them has a hold check.
set_max_delay $shift_period -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n] \
  -to [get_pins u_rst_sync.u_sync.stage1_reg/D]
set_max_delay $reg_clk_period -ignore_clock_latency -from [get_ports reg_rst_n] \
  -to [get_pins u_reg_rst_sync.u_sync.stage1_reg/D]

if {$sdc_mode eq "flow" || $sdc_mode eq "shift"} {
  # scan_en and test_mode change only in test, where every clock runs at
  # the shift period (there is no at-speed scan capture), so their paths
  # into scan flops, reset bypasses and clock-gate enables are bounded to
  # that period wherever they are left free.
  set_max_delay $shift_period -ignore_clock_latency -from [get_ports {scan_en test_mode}]
}

# trst_n clears the TAP asynchronously; its recovery, with the tester's
# half period, is bounded to one tck period and its removal is not checked.
set_max_delay $tck_period -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]
