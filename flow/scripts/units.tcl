# UNITS OF THE CELLS
# units maps each unit's key to its hierarchy prefixes. The caller's arrays
# class and unit are filled by cell name, and the named cells per unit are
# returned.
proc find_units {block units} {
  upvar 1 class class unit unit

  # NAMED CELLS
  # Registers, clock gates and the banks keep their hierarchy path in the
  # netlist. Hold buffers are found by name, and any other cell that drives
  # a clock net belongs to the clock tree.
  set named [dict create]
  set queue {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    set name [$inst getName]
    set class($name) logic
    dict for {key prefixes} $units {
      foreach prefix $prefixes {
        if {[string first $prefix $name] == 0} {
          set class($name) $key
          set unit($name) $key
          dict incr named $key
          lappend queue $inst
        }
      }
    }
    if {$class($name) ne "logic"} {
      continue
    }
    set output [$inst getFirstOutput]
    if {[string match hold* $name]} {
      set class($name) hold
    } elseif {[string match CORE_TIE* [$master getType]]} {
      set class($name) tie
    } elseif {![$master isSequential] && $output ne "NULL" && [$output getNet] ne "NULL"
              && [[$output getNet] getSigType] eq "CLOCK"} {
      set class($name) clock
    }
  }

  set missing {}
  foreach key [dict keys $units] {
    if {![dict exists $named $key]} {
      lappend missing $key
    }
  }
  if {[llength $missing] > 0} {
    error "no cells found for unit [join $missing {, }]"
  }

  # LOGIC BY CONNECTION
  # The synthesized logic has lost its hierarchy path. A cell takes the unit
  # of the nearest register or bank that it feeds, found by a breadth-first
  # walk back from all of them at once. Scan pins are not followed, because
  # the scan enable tree and the chains cross every unit. Hold buffers pass
  # the walk on.
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set inst [lindex $queue $index]
    set key $unit([$inst getName])
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {SE SI}
          || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getFirstOutput] eq "NULL"} {
        continue
      }
      set source [[$net getFirstOutput] getInst]
      set name [$source getName]
      if {$class($name) in {logic hold} && ![info exists unit($name)]} {
        set unit($name) $key
        lappend queue $source
      }
    }
  }

  # Logic that feeds only ports takes the unit of the cell that drives it.
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set inst [lindex $queue $index]
    set key $unit([$inst getName])
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach sink [$net getITerms] {
        set target [$sink getInst]
        set name [$target getName]
        if {$class($name) in {logic hold} && ![info exists unit($name)]} {
          set unit($name) $key
          lappend queue $target
        }
      }
    }
  }
  return $named
}
