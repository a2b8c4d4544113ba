# ===========================================================================
# view_checks.tcl  Derated setup and hold checks for a block's timing view
# ===========================================================================
# write_timing_model leaves the SDC's derates out of the input checks, which
# left the slice's hold checks about 20 ps short at SS. Each check is timed
# with the derates and without, and the difference is added to the model's
# value. Clock-to-output arcs are derated as cell delays at the next level.

# Setup and hold checks of a view, in file order
proc view_checks_read {lib} {
  set in [open $lib]
  set lines [split [read $in] "\n"]
  close $in
  set checks {}
  set pin ""
  set related ""
  set type ""
  set edge ""
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set related ""
      set type ""
      set edge ""
    } elseif {[regexp {related_pin\s*:\s*"([^"]+)"} $line -> name]} {
      set related $name
    } elseif {[regexp {timing_type\s*:\s*(\w+)} $line -> name]} {
      set type $name
    } elseif {[regexp {^\s*(rise|fall)_constraint\((\w+)\)} $line -> rf template]} {
      if {$template ne "scalar"} {
        error "view check of $pin has a table ($template), which is not handled"
      }
      set edge $rf
    } elseif {$type in {setup_rising hold_rising} && $edge ne ""
              && [regexp {values\("([^"]+)"\)} $line -> value]} {
      lappend checks [list $pin $related $type $edge $value]
      set edge ""
    }
  }
  return [list $lines $checks]
}

# The clock defined on a port
proc view_checks_clock {port_name} {
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_full_name $source] eq $port_name} {
        return $clock
      }
    }
  }
  error "no clock is defined on $port_name"
}

# Worst slack of one input edge, launched at the clock's edge with no
# external delay and no uncertainty
proc view_checks_slack {pin clock type edge} {
  set min_max [expr {$type eq "hold_rising" ? "min" : "max"}]
  set ends [find_timing_paths -${edge}_from [get_ports $pin] -to $clock \
              -path_delay $min_max -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    error "no $min_max path from $pin ($edge) to [get_name $clock]"
  }
  set worst ""
  foreach end $ends {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Worst slack of every check
proc view_checks_slacks {checks single related_of} {
  set slack_of [dict create]
  foreach pin $single {
    set related [lindex [dict get $related_of $pin] 0]
    set_input_delay 0 -clock [view_checks_clock $related] [get_ports $pin]
  }
  foreach check $checks {
    lassign $check pin related type edge
    if {$pin in $single} {
      dict set slack_of $pin,$related,$type,$edge \
        [view_checks_slack $pin [view_checks_clock $related] $type $edge]
    }
  }
  return $slack_of
}

# Derated checks written over the model's
proc derate_view_checks {lib} {
  lassign [view_checks_read $lib] lines checks
  if {![llength $checks]} {
    error "no setup or hold check found in $lib"
  }

  # A pin checked against two clocks keeps the model's values, because
  # OpenSTA cannot replace its reference-pin delay by another clock's. At
  # the top these are rst_n, scan_en and test_mode, bounded by maximum
  # delays that ignore clock latency.
  set related_of [dict create]
  foreach check $checks {
    lassign $check pin related
    dict lappend related_of $pin $related
  }
  foreach clock [all_clocks] {
    set_clock_uncertainty 0 $clock
  }
  set single {}
  set multiple {}
  dict for {pin relateds} $related_of {
    set relateds [lsort -unique $relateds]
    dict set related_of $pin $relateds
    if {[llength $relateds] == 1} {
      lappend single $pin
    } else {
      lappend multiple $pin
    }
  }

  foreach pin $multiple {
    puts "view check kept at the model's value: $pin, checked against [join [dict get $related_of $pin] { and }]"
  }
  set derated [view_checks_slacks $checks $single $related_of]

  # The session is not timed again after this
  unset_timing_derate
  set nominal [view_checks_slacks $checks $single $related_of]

  # Rewrite in file order
  set pin ""
  set related ""
  set type ""
  set edge ""
  set out {}
  set worst_change 0.0
  set worst_check ""
  set agree 0
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set related ""
      set type ""
      set edge ""
    } elseif {[regexp {related_pin\s*:\s*"([^"]+)"} $line -> name]} {
      set related $name
    } elseif {[regexp {timing_type\s*:\s*(\w+)} $line -> name]} {
      set type $name
    } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line -> rf]} {
      set edge $rf
    } elseif {$type in {setup_rising hold_rising} && $edge ne ""
              && [regexp {^(.*values\(")([^"]+)("\).*)$} $line -> head value tail]} {
      set key $pin,$related,$type,$edge
      if {$pin in $multiple} {
        lappend out $line
        set edge ""
        continue
      }
      set change [expr {[dict get $nominal $key] - [dict get $derated $key]}]
      set timed [expr {$value + $change}]
      # The model's value against the nominal pass, for checks bounded by
      # the clock period
      set period [get_property [view_checks_clock $related] period]
      set own [expr {$type eq "hold_rising" ? -[dict get $nominal $key] : $period - [dict get $nominal $key]}]
      if {abs($own - $value) < 0.5} {
        incr agree
      }
      if {abs($change) > abs($worst_change)} {
        set worst_change $change
        set worst_check "$type $pin $edge [format %.1f $value] -> [format %.1f $timed]"
      }
      set line [format "%s%.5f%s" $head $timed $tail]
      set edge ""
    }
    lappend out $line
  }
  set file [open $lib w]
  puts -nonewline $file [join $out "\n"]
  close $file
  puts [format "view checks derated: %d in %s, largest change %+.1f ps (%s)" \
          [llength $checks] [file tail $lib] $worst_change $worst_check]
  puts [format "view checks whose model value equals the nominal pass within 0.5 ps: %d of %d" \
          $agree [llength $checks]]
}
