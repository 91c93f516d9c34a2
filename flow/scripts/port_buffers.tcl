# INPUT PORT BUFFERS
# Placement pulls an input's first cell towards its loads, so a port net can
# run far into the core (req_valid reached 124 um and 22 fF at the 1.1 GHz
# grade). The top then drives that wire itself, and the block's timing model,
# which lumps the port net at the pin, differs from flat timing by up to 7 ps.
# Such an input gets a buffer on the row nearest its pin, which then drives
# the long wire from inside the block. The nearest row to a pin over the
# banks lies below them, so such a pin's wire down to it stays.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($::env(PORT_BUFFER_REACH) * $dbu)}]
set port_buffer_master [[ord::get_db] findMaster $::env(PORT_BUFFER_CELL)]
if {$port_buffer_master eq "NULL"} {
  utl::error FLW 90 "no cell $::env(PORT_BUFFER_CELL) for the input port buffers"
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# Nearest point of any row to a pin
proc row_point {x y} {
  set best ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set row_x [expr {min(max($x, [$box xMin]), [$box xMax])}]
    set row_y [expr {min(max($y, [$box yMin]), [$box yMax])}]
    set distance [expr {abs($row_x - $x) + abs($row_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $row_x [$box yMin]]
    }
  }
  return $best
}

set index 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} continue
  set net [$bterm getNet]
  set box [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set loads [$net getITerms]
  set farthest 0
  foreach iterm $loads {
    set load_box [$iterm getBBox]
    set x [expr {([$load_box xMin] + [$load_box xMax]) / 2}]
    set y [expr {([$load_box yMin] + [$load_box yMax]) / 2}]
    set farthest [expr {max($farthest, abs($x - $pin_x) + abs($y - $pin_y))}]
  }
  lassign [row_point $pin_x $pin_y] row_distance row_x row_y
  if {![llength $loads] || $farthest - $row_distance <= $reach} continue

  set buffer [odb::dbInst_create $block $port_buffer_master port_buffer_$index]
  set buffered [odb::dbNet_create $block port_buffer_net_$index]
  incr index
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  $buffer setLocation $row_x $row_y
  $buffer setPlacementStatus PLACED
  utl::info FLW 91 [format "%s: loads up to %.1f um from the pin, buffer %.1f um from it" [$bterm getName] \
    [expr {double($farthest) / $dbu}] [expr {double($row_distance) / $dbu}]]
}
utl::info FLW 92 "$index input port buffers"
