# ONE MODE AND CORNER
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(FINAL_DB)
read_spef $::env(VIEW_SPEF)

set mode $::env(MODE)
set corner [string toupper $::env(CORNER)]
set file [open $::env(MODE_SDC)]
set block_lines [split [read -nonewline $file] \n]
close $file

# ENVIRONMENT SWITCHES AND THE ARRIVAL HELPER
# The block's constraints take their port delays from the sign-off helper and
# let the flow free the scan pins through an environment variable. The
# hand-off keeps the branch that sign-off reads, with no variable set.
set kept {}
set edges {}
set switches {}
set branch keep
set grade_values {}
set grade_table {}
foreach line $block_lines {
  # The grade's row of periods and budgets is written out as numbers.
  if {$line eq "# SPEED GRADES"} {
    set branch grade
    continue
  }
  if {$branch eq "grade"} {
    if {$line eq ""} {
      set branch keep
    } elseif {![regexp {^\s*#} $line]} {
      append grade_table $line \n
    }
    continue
  }
  if {[regexp {^set (\w+) \[dict get \$grade (\w+)\]$} $line -> name key]} {
    dict set grade_values $name $key
    continue
  }
  if {[regexp {^if \{!\[info exists ::env\((\w+)\)\]\} \{$} $line -> name]} {
    lappend switches $name
    set branch unwrap
    continue
  }
  if {[regexp {^if \{\[info exists ::env\((\w+)\)\]\} \{$} $line -> name]} {
    lappend switches $name
    set branch drop
    continue
  }
  if {$branch ne "keep" && $line eq "\}"} {
    set branch keep
    continue
  }
  if {$branch eq "drop"} continue
  if {$branch eq "unwrap"} {
    regsub {^  } $line {} line
  }
  if {[regexp {^source\s+/opt/signoff/sdc\.tcl$} $line]} {
    lappend kept @ARRIVALS@
    continue
  }
  if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> name clock]} {
    dict set edges $name $clock
    continue
  }
  lappend kept $line
}
set speed_grade [expr {[info exists ::env(SPEED_GRADE)] ? $::env(SPEED_GRADE) : "1g0"}]
if {$grade_table ne ""} {
  set reader [interp create -safe]
  $reader eval [list array set env [list SPEED_GRADE $speed_grade]]
  $reader eval $grade_table
  set grade [$reader eval {set grade}]
  interp delete $reader
  dict for {name key} $grade_values {
    if {![dict exists $grade $key]} {
      error "$::env(MODE_SDC): grade $speed_grade has no $key"
    }
    set kept [lmap line $kept {regsub -all "\\\$$name\\M" $line [dict get $grade $key]}]
  }
}
foreach line $kept {
  if {[regexp {::env|at_mean_arrival|mean_clock_arrival|^\s*(source|if)\M|/opt/} $line]} {
    error "$::env(MODE_SDC): no rule for this line: $line"
  }
}
if {[lsearch -exact $kept @ARRIVALS@] < 0 || ![dict size $edges]} {
  error "$::env(MODE_SDC): the arrival helper and its clocks were not found"
}

# COMMENTS
# Sentences about the flow's own use of the file are left out.
proc flow_remark {sentence} {
  global switches
  foreach name $switches {
    if {[string first $name $sentence] >= 0} {
      return 1
    }
  }
  return [regexp -nocase {\mthe flow\M} $sentence]
}

proc wrap_comment {indent text} {
  set lines {}
  set line ""
  foreach word [split $text " "] {
    if {$line ne "" && [string length "$indent# $line $word"] > 78} {
      lappend lines "$indent# $line"
      set line $word
    } else {
      set line [string trim "$line $word"]
    }
  }
  if {$line ne ""} {
    lappend lines "$indent# $line"
  }
  return $lines
}

set commented {}
set group {}
foreach line [concat $kept [list ""]] {
  set label [regexp {^# [A-Z0-9][A-Z0-9 ,-]*$} $line]
  if {!$label && [regexp {^(\s*)# ?(.*)$} $line -> indent text]} {
    lappend group [list $indent $text $line]
    continue
  }
  if {[llength $group]} {
    set indent [lindex $group 0 0]
    set text [join [lmap entry $group {lindex $entry 1}] " "]
    set sentences [split [regsub -all {\. +} $text ".\n"] \n]
    set remaining [lmap sentence $sentences {
      if {[flow_remark $sentence]} continue
      set sentence
    }]
    if {[llength $remaining] == [llength $sentences]} {
      lappend commented {*}[lmap entry $group {lindex $entry 2}]
    } elseif {[llength $remaining]} {
      lappend commented {*}[wrap_comment $indent [join $remaining " "]]
    }
    set group {}
  }
  lappend commented $line
}
set commented [lrange $commented 0 end-1]

# PORT DELAYS
# arrivals: {clock {early late}} in ps. An input launched outside leaves at
# the late arrival for setup and the early one for hold; an output is
# captured outside at the early arrival for setup and the late one for hold.
proc resolve {arrivals} {
  global commented edges
  set lines {}
  foreach line $commented {
    if {![regexp {^(\s*)(set_input_delay|set_output_delay) \{\*\}\$(\w+) (.*)$} $line -> indent command name rest]} {
      lappend lines $line
      continue
    }
    if {![dict exists $edges $name]} {
      error "no clock for \$$name in: $line"
    }
    set clock [dict get $edges $name]
    lassign [dict get $arrivals $clock] early late
    if {[regexp {^(.*?)(-max|-min) (-?[0-9.]+) (.*)$} $rest -> options side budget targets]} {
      set sides [list $side]
    } elseif {[regexp {^(.*?)(-?[0-9.]+) (.*)$} $rest -> options budget targets]} {
      set sides {-max -min}
    } else {
      error "no delay in: $line"
    }
    foreach side $sides {
      switch -- $command,$side {
        set_input_delay,-max {
          set value [expr {$budget + $late}]
          set how [format "%s + %.2f late" $budget $late]
        }
        set_input_delay,-min {
          set value [expr {$budget + $early}]
          set how [format "%s + %.2f early" $budget $early]
        }
        set_output_delay,-max {
          set value [expr {$budget - $early}]
          set how [format "%s - %.2f early" $budget $early]
        }
        set_output_delay,-min {
          set value [expr {$budget - $late}]
          set how [format "%s - %.2f late" $budget $late]
        }
      }
      lappend lines [format "%s%s -clock %s %s%s %.2f %s ;# %s" $indent $command $clock $options $side $value $targets $how]
    }
  }
  return $lines
}

proc with_additions {lines block} {
  global mode corner
  set labels [lsearch -all -regexp $lines {^# [A-Z0-9][A-Z0-9 ,-]*$}]
  set derates [lsearch -exact $lines "# DERATES"]
  if {[llength $labels] < 2 || [lindex $lines [lindex $labels 0]] ne "# CLOCKS" || $derates < 0} {
    error "$::env(MODE_SDC): expected the sections CLOCKS and DERATES"
  }
  set end [expr {[lindex $labels 1] - 1}]
  while {[lindex $lines $end] eq ""} {
    incr end -1
  }
  set result [list "# Constraints of mode $mode at $corner for the routed amravati_tex, speed grade" \
    "# $::speed_grade, written by flow/scripts/handoff_sdc.tcl from $::env(MODE_SDC)" \
    "# and the final layout." ""]
  foreach line [lrange $lines 0 $end] {
    lappend result $line
  }
  lappend result "# The tree is built, so the latency comes from the netlist and its parasitics." \
    "set_propagated_clock \[all_clocks\]"
  foreach line [lrange $lines $end+1 end] {
    if {$line eq "@ARRIVALS@"} {
      lappend result {*}$block
      continue
    }
    lappend result $line
    if {$line eq "# DERATES"} {
      lappend result "set_operating_conditions -analysis_type on_chip_variation"
    }
  }
  return $result
}

# CLOCK ARRIVAL AT THE REGISTERS
# The mean over the rising-edge flops of each clock, early and late, with the
# derates of the constraints. Banks and clock gates are no sinks of the tree.
proc register_arrivals {clock} {
  set memories {}
  foreach cell [get_lib_cells */*] {
    if {[get_property $cell is_memory]} {
      dict set memories [get_name $cell] 1
    }
  }
  set period [get_property [get_clocks $clock] period]
  set early {}
  set late {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[dict exists $memories [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set min [get_property $pin arrival_min_rise]
    set max [get_property $pin arrival_max_rise]
    if {![string is double -strict $min] || ![string is double -strict $max] || $max >= $period / 2} {
      error "[get_full_name $pin] has no $clock arrival from the clock's rising edge ($min, $max)"
    }
    lappend early $min
    lappend late $max
  }
  if {![llength $late]} {
    error "$clock reaches no register"
  }
  set count [llength $late]
  return [list $count [expr {[tcl::mathop::+ {*}$early] / $count}] [expr {[tcl::mathop::+ {*}$late] / $count}]]
}

set zero {}
dict for {name clock} $edges {
  dict set zero $clock {0 0}
}
set scratch [file rootname $::env(VIEW_SDC)].measure.sdc
set file [open $scratch w]
puts $file [join [with_additions [resolve $zero] {}] \n]
close $file
read_sdc $scratch
# A load that is set after the parasitics are read is timed wrongly until they are read again.
read_spef $::env(VIEW_SPEF)
file delete $scratch

set arrivals {}
set figures {}
foreach clock [lsort -unique [dict values $edges]] {
  lassign [register_arrivals $clock] count early late
  dict set arrivals $clock [list $early $late]
  lappend figures [format "#   %-9s mean %.2f ps, early %.2f ps, late %.2f ps, over %d flops" \
    $clock [expr {($early + $late) / 2}] $early $late $count]
  puts "ARRIVAL $mode $corner $clock [format {%.3f %.3f} $early $late] $count"
}

set block [list "# CLOCK ARRIVAL" \
  "# Port budgets count from the mean clock arrival at the block's registers." \
  "# Measured at $corner on the routed layout with its parasitics and the" \
  "# derates above (rising-edge flops only, banks and clock gates left out):" \
  {*}$figures \
  "# An input's maximum delay is its budget plus the late arrival, and its" \
  "# minimum delay the budget plus the early arrival. An output's maximum delay" \
  "# is its budget less the early arrival, and its minimum delay the budget less" \
  "# the late arrival."]

# HAND-OFF CONSTRAINTS
set file [open $::env(VIEW_SDC) w]
puts $file [join [with_additions [resolve $arrivals] $block] \n]
close $file
