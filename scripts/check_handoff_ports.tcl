# PORT FIGURES
# Each port against its own clock at the block's pin, with zero delays
# outside and no clock uncertainty, so that the figures are the block's own:
#   setup   time before the clock edge by which an input must arrive
#   hold    time after the clock edge for which an input must be held
#   output  latest clock-to-output time
#   early_output  earliest clock-to-output time
# Flat timing and the models are measured the same way, and a port that has
# no path (scan pins held by case analysis, setup from the scan inputs,
# hold from the resets) has no figure of that kind.
proc port_clock {port} {
  expr {[string match axi_* $port] || $port eq "rst_cfg_n" ? "clk_cfg" : "clk_core"}
}

proc time_figure {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return ""
  }
  return $value
}

proc port_figures {csv_file} {
  set clock_ports {clk_core clk_cfg}
  set_clock_uncertainty -setup 0 [all_clocks]
  set_clock_uncertainty -hold 0 [all_clocks]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    set direction [get_property $port direction]
    if {$direction eq "input"} {
      set_input_delay 0 -clock [port_clock $name] $port
    } elseif {$direction eq "output"} {
      set_output_delay 0 -clock [port_clock $name] $port
    }
  }

  # Properties are read on the top-level pins of the ports, once the timer
  # has brought its graph up to date.
  sta::worst_slack_cmd max
  set pins {}
  set iterator [[sta::top_instance] pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    dict set pins [get_full_name $pin] $pin
  }
  $iterator finish

  set figures {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    set pin [dict get $pins $name]
    set direction [get_property $port direction]
    if {$direction eq "input"} {
      set period [get_property [get_clocks [port_clock $name]] period]
      set setup [time_figure [get_property $pin slack_max]]
      set hold [time_figure [get_property $pin slack_min]]
      if {$setup ne ""} {
        dict set figures setup $name [expr {$period - $setup}]
      }
      if {$hold ne ""} {
        dict set figures hold $name [expr {-$hold}]
      }
    } elseif {$direction eq "output"} {
      set late {}
      set early {}
      foreach edge {rise fall} {
        set max [time_figure [get_property $pin arrival_max_$edge]]
        set min [time_figure [get_property $pin arrival_min_$edge]]
        if {$max ne ""} {
          lappend late $max
        }
        if {$min ne ""} {
          lappend early $min
        }
      }
      if {[llength $late]} {
        dict set figures output $name [tcl::mathfunc::max {*}$late]
      }
      if {[llength $early]} {
        dict set figures early_output $name [tcl::mathfunc::min {*}$early]
      }
    }
  }

  set csv [open $csv_file w]
  dict for {kind ports} $figures {
    dict for {name value} $ports {
      puts $csv [format "%s,%s,%.3f" $kind $name $value]
    }
  }
  close $csv
  return $figures
}
