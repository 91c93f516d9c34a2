# TEXEL BANK CLOCKS
# Each bank's clock pin gets a buffer of its own on the register tree, at
# the mouth of the bank's pin channel, which has no rows. The wire up the
# channel to the pin costs about one level of the tree, so the buffer is fed
# from the net one level above the leaf buffer nearest the pin, under the
# bank's own clock net. It is the largest buffer, because a leaf's size left
# one bank pin at 68 ps of slew at TT.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bank_buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]

proc tree_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc tree_buffer {net} {
  set driver [tree_driver $net]
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return [$driver getInst]
  }
  return ""
}

# The net at the top of a chain of buffers.
proc tree_top {net} {
  while {[set buffer [tree_buffer $net]] ne ""} {
    set net [[$buffer findITerm A] getNet]
  }
  return $net
}

set leaves {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net ne "NULL"} { dict set leaves [$net getName] $net }
}
set register_leaves $leaves

# With a strip of rows above the bank row (BANK_STRIP), a clock pin at the
# top of the bank's edge gets its buffer in the strip over it. A pin at the
# bottom, as on turned pairs, keeps it below the bank.
set strip [expr {[info exists ::env(BANK_STRIP)] && $::env(BANK_STRIP) > 0}]

set index 0
foreach bank $::bank_clock_pins {
  lassign $bank inst_name pin_name clock_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  dict for {name net} $register_leaves {
    set buffer [tree_buffer $net]
    if {$buffer eq "" || [[tree_top $net] getName] ne $clock_name} continue
    lassign [$buffer getLocation] buffer_x buffer_y
    set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 71 "no leaf buffer of $clock_name for $inst_name"
  }
  set source [[$best findITerm A] getNet]
  if {[set parent [tree_buffer $source]] ne ""} {
    set source [[$parent findITerm A] getNet]
  }

  set bank_box [$inst getBBox]
  if {$strip && $y > ([$bank_box yMin] + [$bank_box yMax]) / 2} {
    set clock_buffer_y [expr {[[$inst getBBox] yMax] + 3 * $dbu}]
  } else {
    set clock_buffer_y [expr {[[$inst getBBox] yMin] - 3 * $dbu}]
  }

  set buffer [odb::dbInst_create $block $bank_buffer bank_clock_buffer_$index]
  set net [odb::dbNet_create $block bank_clock_$index]
  $net setSigType CLOCK
  incr index
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $x $clock_buffer_y
  $buffer setPlacementStatus PLACED
  dict set leaves [$net getName] $net
  utl::info FLW 72 "[$inst getName]/$pin_name on [$source getName], beside [$best getName]"
}
detailed_placement

# CLOCK TRUNK
# Nets above the leaves go on M6 and M7 (set_routing_layers -clock in
# global_route_pre.tcl) at double spacing. Their width stays the least,
# because the next width in those layers' width table is five times it.
create_ndr -name clock_trunk -spacing {M6:M7 *2}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [dict exists $leaves [$net getName]]} continue
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# TIMING REPAIR
# Port budgets count from the registers' mean clock arrival, so the
# constraints are read again now that the tree stands. The chains are put
# in leaf order first.
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
orfs_write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_1_cts_tree.sdc
source [file join [file dirname [info script]] scan_order.tcl]
estimate_parasitics -placement
repair_timing_helper {*}$::env(ROUTER_HOLD_ARGS)
if {[info exists ::env(PORT_BUFFER_REACH)]} {
  source [file join [file dirname [info script]] port_buffers.tcl]
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# BRANCH REPORT
# Arrival spread under each clock gate and on the ungated tree, per corner,
# midway between early and late.
proc tree_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return "" }
  expr {($early + $late) / 2.0}
}

proc tree_branch {net} {
  while 1 {
    set driver [tree_driver $net]
    if {$driver eq ""} { return [$net getName] }
    set inst [$driver getInst]
    if {[$inst findITerm GCLK] ne "NULL"} { return [$inst getName] }
    if {![string match BUF* [[$inst getMaster] getName]]} { return [$net getName] }
    set net [[$inst findITerm A] getNet]
  }
}
set branches {}
foreach pin [all_registers -clock_pins] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  foreach corner $::env(CORNERS) {
    set arrival [tree_arrival $pin $corner]
    if {$arrival ne ""} { dict lappend branches [list [tree_branch $net] $corner] $arrival }
  }
}
set report [open $::env(REPORTS_DIR)/4_clock_branches.rpt w]
puts $report [format "%-40s %-5s %6s %8s %8s %8s" branch corner pins first_ps last_ps spread_ps]
foreach key [lsort [dict keys $branches]] {
  set times [lsort -real [dict get $branches $key]]
  puts $report [format "%-40s %-5s %6d %8.1f %8.1f %8.1f" {*}$key [llength $times] \
    [lindex $times 0] [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]]
}
close $report
