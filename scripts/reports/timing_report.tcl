# ===========================================================================
# timing_report.tcl  Slack, path groups and clock arrival of one session
# ===========================================================================
# Sourced by timing_level.tcl and timing_flat.tcl once the design is timed,
# with report_file, report_title and report_notes set.

set register_files {fakeregfile_*}
set slice_master   vxu_slice
set many           1000000

proc cell_name {pin} {
  return [[[$pin instance] cell] name]
}

proc is_macro {pin} {
  if {[$pin is_top_level_port]} {
    return 0
  }
  set name [cell_name $pin]
  foreach pattern [concat $::register_files $::slice_master] {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# E when the data path passes a register file, A when it meets a slice's
# abstract (the top level only)
proc path_marks {end} {
  set marks ""
  foreach pin [[$end path] pins] {
    if {[$pin is_top_level_port]} {
      continue
    }
    set name [cell_name $pin]
    foreach pattern $::register_files {
      if {[string match $pattern $name] && [string first E $marks] < 0} {
        append marks E
      }
    }
    if {$name eq $::slice_master && ![$pin is_hierarchical] && [string first A $marks] < 0} {
      append marks A
    }
  }
  return $marks
}

proc path_start {end} {
  return [get_full_name [get_property $end startpoint]]
}

proc ps {time} {
  return [sta::time_sta_ui $time]
}

# Late arrival of the register's active clock edge after its source edge,
# or "" where the mode's constants stop it. The clock arrival helper that
# the SDC sources tells the active edge and the source edge apart, which a
# plain arrival does not for falling-edge registers.
proc insertion {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  if {$edge eq ""} {
    return ""
  }
  set latest ""
  dict for {key time} [::clock_arrival::edges $vertex $edge max] {
    if {[lindex $key 0] eq $clock && ($latest eq "" || $time > $latest)} {
      set latest $time
    }
  }
  return [expr {$latest eq "" ? "" : [ps $latest]}]
}

# count min mean max spread of the registers' insertion delays, and the
# number whose clock is stopped
proc insertion_stats {pins clock} {
  set values {}
  set stopped 0
  foreach pin $pins {
    set arrival [insertion $pin $clock]
    if {$arrival eq ""} {
      incr stopped
    } else {
      lappend values $arrival
    }
  }
  if {![llength $values]} {
    return [list 0 {} {} {} {} $stopped]
  }
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] $low $mean $high [expr {$high - $low}] $stopped]
}

proc stats_line {label pins clock} {
  lassign [insertion_stats $pins $clock] count low mean high spread stopped
  if {!$count} {
    return [format "  %-34s %9d %s" $label 0 [expr {$stopped ? "clock stopped at all $stopped" : "none"}]]
  }
  set line [format "  %-34s %9d %8.1f %8.1f %8.1f %8.1f" $label $count $low $mean $high $spread]
  if {$stopped} {
    append line "  ($stopped stopped)"
  }
  return $line
}

proc clock_pin_of {instance} {
  if {[dict exists $::register_pins $instance]} {
    return [dict get $::register_pins $instance]
  }
  return ""
}

# Register clock pins of the path ends' start or end instances
proc register_pins_of {ends side} {
  set found [dict create]
  foreach end $ends {
    if {$side eq "start"} {
      set pin [get_property $end startpoint]
    } else {
      set pin [$end pin]
    }
    set instance [get_full_name [$pin instance]]
    set clock_pin [clock_pin_of $instance]
    if {$clock_pin ne ""} {
      dict set found $instance $clock_pin
    }
  }
  return [dict values $found]
}

# Path ends last only until the next search, so each is read at once into
# {slack marks skew start end}
proc end_info {end} {
  return [list [ps [$end slack]] [path_marks $end] [ps [$end clk_skew]] [path_start $end] [get_full_name [$end pin]]]
}

proc worst_end {args} {
  set worst ""
  foreach end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [ps [$end slack]] < [lindex $worst 0]} {
      set worst [end_info $end]
    }
  }
  return $worst
}

proc end_header {} {
  return [format "  %-10s %9s %-2s %8s  %s" check slack "" skew "startpoint -> endpoint"]
}

proc end_line {label info} {
  if {$info eq ""} {
    return [format "  %-10s %s" $label "no timed path"]
  }
  lassign $info slack marks skew start end
  return [format "  %-10s %9.1f %-2s %8.1f  %s -> %s" $label $slack $marks $skew $start $end]
}

set out [open $report_file w]
puts $out $report_title
puts $out [string repeat = 78]
foreach note $report_notes {
  puts $out $note
}

# ---------------------------------------------------------------------------
# Slack
# ---------------------------------------------------------------------------

puts $out ""
puts $out "Slack in ps. E marks a figure whose paths pass a register-file macro,"
puts $out "timed from its typical-only view, so the figure is an estimate. A marks"
puts $out "a path that meets a slice copy's abstract, whose arcs hold the slice's"
puts $out "register files where its pins reach them; treat it as an estimate too."
puts $out ""
puts $out [format "  %-6s %9s %-2s %10s %-2s %10s" check WNS "" TNS "" violating]
set figures {}
foreach {check side} {setup max hold min} {
  set worst [worst_end -path_delay $side]
  if {$worst eq ""} {
    puts $out [format "  %-6s no timed path" $check]
    lappend figures ${check}_wns_ps none
    continue
  }
  set wns [ps [sta::worst_slack_cmd $side]]
  set tns [ps [sta::total_negative_slack_cmd $side]]
  set wns_marks [lindex $worst 1]
  set violating [find_timing_paths -path_delay $side -slack_max 0 -group_path_count $many -endpoint_path_count 1]
  set tns_marks ""
  foreach end $violating {
    foreach mark [split [path_marks $end] ""] {
      if {[string first $mark $tns_marks] < 0} {
        append tns_marks $mark
      }
    }
  }
  puts $out [format "  %-6s %9.1f %-2s %10.1f %-2s %10d" $check $wns $wns_marks $tns $tns_marks [llength $violating]]
  lappend figures ${check}_wns_ps [format %.1f $wns] ${check}_tns_ps [format %.1f $tns] \
    ${check}_violating [llength $violating] ${check}_wns_marks [expr {$wns_marks eq "" ? "-" : $wns_marks}] \
    ${check}_tns_marks [expr {$tns_marks eq "" ? "-" : $tns_marks}]
}

# ---------------------------------------------------------------------------
# Worst path of each group
# ---------------------------------------------------------------------------

puts $out ""
puts $out "Worst path of each path group, slack and clock skew in ps"
puts $out ""
puts $out [end_header]
set empty {}
foreach group [sta::path_group_names] {
  if {$group eq "unconstrained"} {
    continue
  }
  set lines {}
  foreach {check side} {setup max hold min} {
    set worst [worst_end -path_group [list $group] -path_delay $side]
    if {$worst ne ""} {
      lappend lines [end_line $check $worst]
    }
  }
  if {![llength $lines]} {
    lappend empty $group
    continue
  }
  puts $out ""
  puts $out $group
  puts $out [join $lines "\n"]
}
if {[llength $empty]} {
  puts $out ""
  puts $out "No timed path in [join $empty {, }]"
}

# ---------------------------------------------------------------------------
# Clock insertion
# ---------------------------------------------------------------------------
# Registers exclude the macros and the slice copies, whose clock pins are
# listed apart, as the port budgets leave them out of the mean arrival.

set register_pins [dict create]
set members [dict create]
set macro_pins [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  dict set members $name [dict create]
  dict set macro_pins $name {}
  foreach pin [get_pins -quiet [all_registers -clock $name -clock_pins]] {
    if {[is_macro $pin]} {
      dict lappend macro_pins $name $pin
    } else {
      dict set members $name [get_full_name $pin] 1
      dict set register_pins [get_full_name [$pin instance]] $pin
    }
  }
}

proc members_of {pins clock} {
  return [lmap pin $pins { if {![dict exists $::members $clock [get_full_name $pin]]} continue; set pin }]
}

proc clock_registers {clock} {
  return [get_pins -quiet [dict keys [dict get $::members $clock]]]
}

set title [format "  %-34s %9s %8s %8s %8s %8s" "" registers min mean max spread]
puts $out ""
puts $out "Clock insertion delay in ps, the late arrival of each register's active"
puts $out "edge after its source edge"
puts $out ""
puts $out $title
foreach name [dict keys $members] {
  puts $out [stats_line "$name registers" [clock_registers $name] $name]
  if {[llength [dict get $macro_pins $name]]} {
    puts $out [stats_line "$name macro clock pins" [dict get $macro_pins $name] $name]
  }
}

puts $out ""
with_output_to_variable skew_setup {report_clock_skew -setup -digits 1}
with_output_to_variable skew_hold {report_clock_skew -hold -digits 1}
puts $out "Worst clock skew between registers on timed paths, as the timer gives it"
foreach line [split "$skew_setup\n$skew_hold" "\n"] {
  if {[regexp {^Clock (\S+)} $line -> clock_name]} {
    set current $clock_name
  } elseif {[regexp {^\s*(-?[\d.]+)\s+(setup|hold) skew} $line -> value check]} {
    puts $out [format "  %-10s %-6s %8.1f" $current $check $value]
  }
}

# ---------------------------------------------------------------------------
# Port registers
# ---------------------------------------------------------------------------
# Input registers end a timed path from an input port, output registers
# start one to an output port, as the mode's constants and exceptions
# leave them. The offset is the farthest late arrival from the mean of all
# registers of that clock.

set input_pins [register_pins_of [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
                  -group_path_count $many -endpoint_path_count 1] end]
set output_pins [register_pins_of [find_timing_paths -to [all_outputs] -path_delay max \
                   -group_path_count $many -endpoint_path_count 100 -unique_paths_to_endpoint] start]

puts $out ""
puts $out "Port registers, insertion delay and offset from the clock's mean in ps"
puts $out ""
puts $out [format "%s %8s %6s" $title offset "% per"]
foreach name [dict keys $members] {
  lassign [insertion_stats [clock_registers $name] $name] count low clock_mean
  if {!$count} {
    continue
  }
  set period [get_property [get_clocks $name] period]
  foreach {label pins} [list "input registers" $input_pins "output registers" $output_pins] {
    set own [members_of $pins $name]
    if {![llength $own]} {
      continue
    }
    set offset 0.0
    foreach pin $own {
      set arrival [insertion $pin $name]
      if {$arrival ne ""} {
        set offset [expr {max($offset, abs($arrival - $clock_mean))}]
      }
    }
    puts $out [format "%s %8.1f %6.1f" [stats_line "$name $label" $own $name] $offset [expr {100.0 * $offset / $period}]]
  }
}

# ---------------------------------------------------------------------------
# Boundary of the slice copies
# ---------------------------------------------------------------------------

set copies [get_cells -quiet -filter "ref_name == $slice_master" *]
puts $out ""
if {![llength $copies]} {
  puts $out "The slice's boundary is its ports, whose registers are listed above."
} else {
  set data_inputs {}
  set data_outputs {}
  set copy_clock_pins {}
  foreach pin [get_pins -of_objects $copies] {
    if {[sta::is_clock $pin]} {
      lappend copy_clock_pins $pin
    } elseif {[get_property $pin direction] eq "input"} {
      lappend data_inputs $pin
    } elseif {[get_property $pin direction] eq "output"} {
      lappend data_outputs $pin
    }
  }

  # Launch and capture registers of the paths through the copies' pins
  set inward [find_timing_paths -through $data_inputs -path_delay max -group_path_count $many \
                -endpoint_path_count 20 -unique_paths_to_endpoint]
  set sides [list "into slices, launch" [register_pins_of $inward start] \
                  "into slices, capture" [register_pins_of $inward end]]
  set outward [find_timing_paths -through $data_outputs -path_delay max -group_path_count $many \
                 -endpoint_path_count 1]
  lappend sides "out of slices, launch" [register_pins_of $outward start] \
                "out of slices, capture" [register_pins_of $outward end]

  puts $out "Across the boundary of the slice copies, insertion delay in ps"
  puts $out ""
  puts $out $title
  foreach name [dict keys $members] {
    foreach pin $copy_clock_pins {
      if {[insertion $pin $name] ne ""} {
        puts $out [stats_line "$name at [get_full_name $pin]" [list $pin] $name]
      }
    }
    set means {}
    foreach {label pins} $sides {
      set own [members_of $pins $name]
      if {[llength $own]} {
        puts $out [stats_line "$name $label" $own $name]
        dict set means $label [lindex [insertion_stats $own $name] 2]
      }
    }
    foreach direction {"into slices" "out of slices"} {
      if {[dict exists $means "$direction, launch"] && [dict exists $means "$direction, capture"]} {
        puts $out [format "  %-34s %45.1f" "$name $direction, capture less launch" \
                     [expr {[dict get $means "$direction, capture"] - [dict get $means "$direction, launch"]}]]
      }
    }
  }

  puts $out ""
  puts $out "Worst paths across the boundary, slack and clock skew in ps"
  puts $out ""
  puts $out [end_header]
  foreach {label pins} [list "into slices" $data_inputs "out of slices" $data_outputs] {
    puts $out ""
    puts $out $label
    foreach {check side} {setup max hold min} {
      puts $out [end_line $check [worst_end -path_delay $side -through $pins]]
    }
  }
}

# ---------------------------------------------------------------------------
# Register-file macros
# ---------------------------------------------------------------------------

set macro_inputs {}
set macro_outputs {}
foreach pattern $register_files {
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ $pattern" *]] {
    if {[sta::is_clock $pin]} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend macro_inputs $pin
    } elseif {[get_property $pin direction] eq "output"} {
      lappend macro_outputs $pin
    }
  }
}
if {[llength $macro_inputs]} {
  puts $out ""
  puts $out "Worst paths at the register-file macros, slack and clock skew in ps"
  puts $out ""
  puts $out [end_header]
  foreach {label pins} [list "into macros" $macro_inputs "out of macros" $macro_outputs] {
    puts $out ""
    puts $out $label
    foreach {check side} {setup max hold min} {
      puts $out [end_line $check [worst_end -path_delay $side -through $pins]]
    }
  }
}

# ---------------------------------------------------------------------------
# Worst paths in full
# ---------------------------------------------------------------------------

foreach {check side} {setup max hold min} {
  set worst [worst_end -path_delay $side]
  if {$worst eq ""} {
    continue
  }
  with_output_to_variable text [list report_checks -path_delay $side -to [lindex $worst 4] \
                                  -fields {slew cap} -digits 1]
  puts $out ""
  puts $out "Worst $check path"
  puts $out [string trimright $text]
}
close $out

puts "REPORT_FIGURES $figures"
