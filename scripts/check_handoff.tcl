# HAND-OFF READ-IN CHECK
# One corner's views, read as the top reads them, with that corner's model alone.
set corner $::env(CORNER)
set work $::env(WORK)
set report [open $work/$corner.rpt w]
set failures 0

proc fail {text} {
  global report failures
  puts $report "FAIL  $text"
  puts "FAIL  $text"
  incr failures
}

proc finish {} {
  global report failures corner
  set verdict [expr {$failures ? "FAIL" : "PASS"}]
  puts $report "$verdict  hand-off views at $corner, $failures failures"
  close $report
  puts "check_handoff: $verdict at $corner, $failures failures"
  exit [expr {$failures > 0}]
}

# BLOCK PORTS
# The routed netlist's port declarations are the reference for the other views.
set ports {}
set netlist [open $::env(VIEW_NETLIST)]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;} $line -> direction msb lsb name]} {
    lappend ports [list $name $direction $msb $lsb]
  } elseif {[regexp {^\s*(wire|endmodule)\M} $line]} {
    break
  }
}
close $netlist
if {![llength $ports]} {
  fail "no port declarations in $::env(VIEW_NETLIST)"
  finish
}

set bits {}
foreach port $ports {
  lassign $port name direction msb lsb
  if {$msb eq ""} {
    lappend bits $name $direction
    continue
  }
  set step [expr {$msb >= $lsb ? -1 : 1}]
  for {set index $msb} {$index != $lsb + $step} {incr index $step} {
    lappend bits "$name\[$index\]" $direction
  }
}

# ONE-INSTANCE TOP
set top_file $work/handoff_top_$corner.v
set top [open $top_file w]
puts $top "module handoff_top ([join [lmap port $ports {lindex $port 0}] {, }]);"
foreach port $ports {
  lassign $port name direction msb lsb
  puts $top "  $direction [expr {$msb eq "" ? "" : "\[$msb:$lsb\] "}]$name;"
}
puts $top "  amravati_tex u_block ([join [lmap port $ports {format {.%s(%s)} [lindex $port 0] [lindex $port 0]}] {, }]);"
puts $top "endmodule"
close $top

# READ AND LINK
if {[catch {
  foreach lef $::env(KIT_LEFS) {
    read_lef $lef
  }
  read_lef $::env(VIEW_LEF)
  foreach lib $::env(KIT_LIBS) {
    read_liberty $lib
  }
  read_liberty $::env(VIEW_LIB)
  read_verilog $top_file
  link_design handoff_top
} message]} {
  fail "read or link: $message (the log has the details)"
  finish
}

set master [[ord::get_db] findMaster amravati_tex]
set lib_cells [get_lib_cells -quiet */amravati_tex]
if {$master eq "NULL"} {
  fail "no macro amravati_tex in $::env(VIEW_LEF)"
}
if {[llength $lib_cells] != 1} {
  fail "[llength $lib_cells] Liberty cells amravati_tex, expected exactly one"
}
if {$failures} finish
set lib_cell [lindex $lib_cells 0]

# PINS
# Signal pins lie on M4 to M7 and the supplies on M9, as the integration notes give them.
set signal_layers {M4 M5 M6 M7}
set signal_pins 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {SIGNAL CLOCK}} {
    incr signal_pins
  }
}
if {$signal_pins != [dict size $bits]} {
  fail "the abstract has $signal_pins signal pins, the netlist [dict size $bits] port bits"
}
set layers_seen {}
dict for {bit direction} $bits {
  set mterm [$master findMTerm $bit]
  if {$mterm eq "NULL"} {
    fail "pin $bit is missing from the abstract"
  } else {
    if {[string tolower [$mterm getIoType]] ne $direction} {
      fail "pin $bit is [$mterm getIoType] in the abstract and $direction in the netlist"
    }
    set shapes 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        dict incr layers_seen $layer
        incr shapes
        if {$layer ni $signal_layers} {
          fail "pin $bit has a shape on $layer"
        }
      }
    }
    if {!$shapes} {
      fail "pin $bit has no shape in the abstract"
    }
  }
  if {[$lib_cell find_liberty_port $bit] eq "NULL"} {
    fail "pin $bit is missing from the $corner model"
  }
}
foreach {supply type} {VDD POWER VSS GROUND} {
  set mterm [$master findMTerm $supply]
  if {$mterm eq "NULL" || [$mterm getSigType] ne $type} {
    fail "no $type pin $supply in the abstract"
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "M9"} {
        fail "supply pin $supply has a shape on [[$box getTechLayer] getName]"
      }
    }
  }
}

# OBSTRUCTIONS
# M1 to M8 are blocked over the whole block. On M9 the columns of the supply
# pins are open over the whole height and the rest is blocked.
set width [$master getWidth]
set height [$master getHeight]
set blocked {}
foreach box [$master getObstructions] {
  dict lappend blocked [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
  if {![dict exists $blocked $layer] || [list 0 0 $width $height] ni [dict get $blocked $layer]} {
    fail "$layer is not blocked over the whole block"
  }
}
set m9_open $width
if {![dict exists $blocked M9]} {
  fail "M9 has no obstruction"
} else {
  foreach box [dict get $blocked M9] {
    lassign $box x1 y1 x2 y2
    set m9_open [expr {$m9_open - ($x2 - $x1)}]
    if {$y1 != 0 || $y2 != $height} {
      fail "an M9 obstruction does not span the block's height"
    }
    foreach supply {VDD VSS} {
      set mterm [$master findMTerm $supply]
      if {$mterm eq "NULL"} continue
      foreach mpin [$mterm getMPins] {
        foreach pin_box [$mpin getGeometry] {
          if {[$pin_box xMax] > $x1 && [$pin_box xMin] < $x2} {
            fail "the M9 obstruction covers a $supply pin at x [ord::dbu_to_microns [$pin_box xMin]] um"
          }
        }
      }
    }
  }
}
puts $report [format "abstract: %.3f x %.3f um, %d signal pins (%s), M1 to M8 blocked whole, M9 open over %.2f um" \
  [ord::dbu_to_microns $width] [ord::dbu_to_microns $height] $signal_pins \
  [join [lmap {layer count} $layers_seen {format "%s %d" $layer $count}] ", "] [ord::dbu_to_microns $m9_open]]

# TIMING AT THE TOP
# The functional constraints of the corner on the top's ports, which carry
# the block's names, so that its derates, drivers and loads apply. Every
# port then counts from its clock's edge at the top's pin, so the model's
# own clock insertion delay shows in each figure.
if {[catch {read_sdc $::env(VIEW_SDC)} message]} {
  fail "the constraints do not read on the model: $message"
  finish
}
source [file join [file dirname [info script]] check_handoff_ports.tcl]
set figures [port_figures $work/$corner.csv]

# The functional constraints hold scan_en and scan_mode low and take setup
# off the scan inputs and hold off the resets, so those have no figure.
set without {setup {scan_en scan_mode scan_in*} hold {scan_en scan_mode rst_*}
  output {scan_out*} early_output {scan_out*}}
dict for {bit direction} $bits {
  if {$bit in {clk_core clk_cfg}} continue
  set kinds [expr {$direction eq "input" ? {setup hold} : {output early_output}}]
  foreach kind $kinds {
    set exempt 0
    foreach pattern [dict get $without $kind] {
      if {[string match $pattern $bit]} {
        set exempt 1
      }
    }
    if {!$exempt && ![dict exists $figures $kind $bit]} {
      fail "$direction $bit has no $kind arc in the $corner model"
    }
  }
}

foreach kind {setup hold output early_output} {
  if {![dict exists $figures $kind]} {
    fail "no $kind arcs in the $corner model"
    dict set figures $kind {}
    continue
  }
  set values [dict values [dict get $figures $kind]]
  puts $report [format "%-12s %4d ports, largest %7.1f ps, smallest %7.1f ps" $kind [llength $values] \
    [tcl::mathfunc::max {*}$values] [tcl::mathfunc::min {*}$values]]
}

# SLOW AGAINST FAST
# Each output's early and late clock-to-output times must be at least 20%
# greater in this model than in the fast one; the kit's cells are about 1.7
# times slower at SS than at FF. The margin is needed because the slow
# corner's driver on the clock pin alone makes a fast model read a few ps
# slower. Setup and hold needs are not compared, because where the block's
# clock insertion delay outweighs its input logic they fall as the corner
# slows.
if {$::env(FAST_FIGURES) ne ""} {
  set fast {}
  set file [open $::env(FAST_FIGURES)]
  while {[gets $file line] >= 0} {
    lassign [split $line ,] kind bit value
    dict set fast $kind $bit $value
  }
  close $file
  set compared 0
  foreach kind {output early_output} {
    dict for {bit value} [dict get $figures $kind] {
      if {![dict exists $fast $kind $bit]} {
        fail "$kind $bit has an arc here but none in the fast model"
        continue
      }
      set fast_value [dict get $fast $kind $bit]
      incr compared
      if {$value < 1.2 * $fast_value} {
        fail [format "%s %s: %.1f ps at %s, not 20%% slower than %.1f ps in the fast model" \
          $kind $bit $value $corner $fast_value]
      }
    }
  }
  if {!$compared} {
    fail "no output to compare with the fast model"
  }
  puts $report "compared with the fast model: $compared clock-to-output times"
}

finish
