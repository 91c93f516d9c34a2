# FUNCTIONAL ECO ON THE ROUTED LAYOUT
# The released final database takes the netlist change that
# scripts/eco_netlist_change.py wrote (ECO_CHANGE). Every released cell keeps
# its place; new cells go into free sites next to their loads, new flops take
# the gated clock net of their group and join a scan chain of their own
# clock, and only the nets that changed are routed again. The fill cells are
# taken out here and put back by the fill step after the hold stage.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_eco_start.odb 5_0_eco_start.sdc
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set report [open $::env(REPORTS_DIR)/5_0_eco.rpt w]

# NAMES
# Names come from netlists in plain text; the database keeps the brackets of
# an escaped name escaped.
proc eco_find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 100 "ECO: no instance $name"
  }
  return $inst
}

proc eco_find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    utl::error FLW 101 "ECO: no net $name"
  }
  return $net
}

proc eco_master {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 102 "ECO: no cell $name"
  }
  return $master
}

# Every net that gains or loses a pin is routed again.
set ::eco_touched [dict create]

proc eco_touch {net} {
  if {$net ne "NULL"} {
    dict set ::eco_touched [$net getName] 1
  }
}

# START STATE
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus]]
}

global_route -start_incremental

set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
puts $report "fill cells taken out: $fillers"

# NETLIST CHANGE
set ::eco_new_insts {}
set ::eco_new_registers {}
set ::eco_register_gates [dict create]
set ::eco_old_nets {}

proc eco_register {name master gate} {
  # the scan twin of the synthesized flop, as the released scan swap makes it
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master -> size vt]} {
    utl::error FLW 103 "ECO: no scan twin for $master"
  }
  set inst [odb::dbInst_create $::block [eco_master SDFHx${size}_ASAP7_75t_$vt] [string map {[ \\[ ] \\]} $name]]
  lappend ::eco_new_insts $inst
  lappend ::eco_new_registers $inst
  dict set ::eco_register_gates [$inst getName] $gate
}

proc eco_cell {name master} {
  lappend ::eco_new_insts [odb::dbInst_create $::block [eco_master $master] $name]
}

proc eco_inverter {name source} {
  set inst [odb::dbInst_create $::block [eco_master INVx1_ASAP7_75t_L] $name]
  lappend ::eco_new_insts $inst
  set net [eco_find_net $source]
  [$inst findITerm A] connect $net
  eco_touch $net
  [$inst findITerm Y] connect [odb::dbNet_create $::block ${name}_out]
}

proc eco_net {name owner pin} {
  set net [odb::dbNet_create $::block $name]
  [[eco_find_inst $owner] findITerm $pin] connect $net
}

proc eco_source {reference} {
  lassign $reference kind first second
  switch $kind {
    net { set net [eco_find_net $first] }
    new { set net [eco_find_net $first] }
    inverted { set net [eco_find_net ${second}_out] }
    default { utl::error FLW 104 "ECO: constant inputs are not placed ($reference)" }
  }
  eco_touch $net
  return $net
}

proc eco_connect {name pin reference} {
  [[eco_find_inst $name] findITerm $pin] connect [eco_source $reference]
}

proc eco_endpoint {name pin reference} {
  set iterm [[eco_find_inst $name] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    eco_touch $old
    lappend ::eco_old_nets $old
  }
  $iterm connect [eco_source $reference]
}

source $::env(ECO_CHANGE)

# DEAD LOGIC
# Cells that fed only the old cones lose every load; they go, back to the
# first cell that still has another load.
proc eco_is_logic {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} { return 0 }
  if {[regexp {^(SDF|DFF|ICG|DHL|DLL|TAPCELL|FILLER|DECAP)} [$master getName]]} { return 0 }
  return 1
}

set removed {}
set pending {}
foreach net $::eco_old_nets {
  lappend pending [$net getName]
}
while {[llength $pending]} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set driver ""
  set loaded 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      set loaded 1
    }
  }
  if {$loaded} continue
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  if {![eco_is_logic $inst]} continue
  set others 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      incr others
    }
  }
  if {$others} continue
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
  dict unset ::eco_touched [$net getName]
  odb::dbNet_destroy $net
  foreach input $inputs {
    eco_touch $input
    lappend pending [$input getName]
  }
}
puts $report "cells removed: [llength $removed]"
foreach name [lsort $removed] {
  puts $report "  removed $name"
}

# PLACEMENT
# Each new cell starts at the mean of the pins it connects, released pins
# fixed, new cells moved in turn, then the legalizer places the new cells
# with every released cell locked.
proc eco_pin_center {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

set new_names [dict create]
foreach inst $::eco_new_insts {
  dict set new_names [$inst getName] 1
}
set core [$block getCoreArea]
set places [dict create]
foreach inst $::eco_new_insts {
  dict set places [$inst getName] [list [expr {([$core xMin] + [$core xMax]) / 2.0}] [expr {([$core yMin] + [$core yMax]) / 2.0}]]
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $::eco_new_insts {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      foreach other [$net getITerms] {
        set owner [$other getInst]
        if {$owner eq $inst} continue
        if {[dict exists $new_names [$owner getName]]} {
          lassign [dict get $places [$owner getName]] x y
        } else {
          lassign [eco_pin_center $other] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
      }
    }
    if {$count} {
      dict set places [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}

set statuses [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]]} {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
foreach inst $::eco_new_insts {
  lassign [dict get $places [$inst getName]] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}
detailed_placement
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}
check_placement -verbose

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name] && [lindex [dict get $start_places $name] 0] ne [$inst getLocation]} {
    incr moved
  }
}
if {$moved} {
  utl::error FLW 105 "ECO: $moved released cells moved"
}
set distance 0.0
foreach inst $::eco_new_insts {
  lassign [dict get $places [$inst getName]] x y
  set box [$inst getBBox]
  set distance [expr {max($distance, (abs([$box xMin] - $x) + abs([$box yMin] - $y)) / $dbu)}]
}
puts $report [format "cells added: %d, of them %d flops; largest move from the target %.1f um" \
  [llength $::eco_new_insts] [llength $::eco_new_registers] $distance]

# CLOCK
# A new flop takes the leaf net, below its group's clock gate, whose flops lie
# nearest to it. No clock buffer is added or moved.
proc eco_clock_sinks {net leaves} {
  upvar $leaves found
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CLKBUF|HB)} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          eco_clock_sinks [$out getNet] found
        }
      }
    } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
      dict lappend found [$net getName] $iterm
    }
  }
}

proc eco_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

foreach inst $::eco_new_registers {
  set gate [eco_find_inst [dict get $::eco_register_gates [$inst getName]]]
  set leaves [dict create]
  eco_clock_sinks [[$gate findITerm GCLK] getNet] leaves
  lassign [eco_center $inst] x y
  set best ""
  dict for {name sinks} $leaves {
    foreach sink $sinks {
      lassign [eco_center [$sink getInst]] sx sy
      set cost [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$best eq "" || $cost < $best_cost} {
        set best $name
        set best_cost $cost
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 106 "ECO: no flop below [$gate getName]"
  }
  set net [$block findNet $best]
  [$inst findITerm CLK] connect $net
  eco_touch $net
  puts $report [format "clock: %s on %s, nearest flop %.1f um" [$inst getName] $best [expr {$best_cost / $dbu}]]
}

# SCAN
# The new flops of one clock gate form one run, spliced into a chain between
# two released flops of the same clock, the pair nearest to the run, so that
# no chain gains a change of clock and no lockup latch is needed. Each hop
# inverts (the scan flops have QN only); a run of four keeps each chain's
# polarity, and the shift simulation checks it.
proc eco_clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set source [$driver getInst]
    set input [$source findITerm CLK]
    if {$input eq "NULL"} {
      set input [$source findITerm A]
    }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

proc eco_scan_source {net} {
  # the flop that drives a scan input, through buffers
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} { return $inst }
    if {![regexp {^(BUF|HB)} $master]} { return "" }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set runs [dict create]
foreach inst $::eco_new_registers {
  dict lappend runs [dict get $::eco_register_gates [$inst getName]] $inst
}
dict for {gate members} $runs {
  set clock [eco_clock_port [lindex $members 0]]
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $members {
    lassign [eco_center $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {$sum_x / [llength $members]}]
  set y [expr {$sum_y / [llength $members]}]

  # released hop from flop A to flop B, both on this clock
  set best ""
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [lsearch -exact $members $inst] >= 0} continue
    set si [$inst findITerm SI]
    set previous [eco_scan_source [$si getNet]]
    if {$previous eq "" || [lsearch -exact $members $previous] >= 0} continue
    lassign [eco_center $inst] bx by
    set cost [expr {abs($bx - $x) + abs($by - $y)}]
    if {$best ne "" && $cost >= $best_cost} continue
    if {[eco_clock_port $inst] ne $clock || [eco_clock_port $previous] ne $clock} continue
    set best $inst
    set best_cost $cost
    set best_previous $previous
  }
  if {$best eq ""} {
    utl::error FLW 107 "ECO: no scan hop on $clock for the flops of $gate"
  }

  # nearest neighbour from A, then into B
  set order {}
  lassign [eco_center $best_previous] x y
  set left $members
  while {[llength $left]} {
    set nearest 0
    set nearest_distance ""
    set index 0
    foreach inst $left {
      lassign [eco_center $inst] fx fy
      set d [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$nearest_distance eq "" || $d < $nearest_distance} {
        set nearest $index
        set nearest_distance $d
      }
      incr index
    }
    set inst [lindex $left $nearest]
    set left [lreplace $left $nearest $nearest]
    lappend order $inst
    lassign [eco_center $inst] x y
  }

  set into [$best findITerm SI]
  set net [$into getNet]
  $into disconnect
  eco_touch $net
  set enable [[$best findITerm SE] getNet]
  foreach inst $order {
    [$inst findITerm SI] connect $net
    [$inst findITerm SE] connect $enable
    set net [[$inst findITerm QN] getNet]
  }
  $into connect $net
  eco_touch $net
  eco_touch $enable
  set names {}
  foreach inst $order {
    lappend names [$inst getName]
  }
  puts $report "scan: [$best_previous getName] -> [join $names { -> }] -> [$best getName] on $clock"
}

# ROUTING
# Nets of new cells and nets that gained or lost a pin lose their wires and
# are routed again, globally and then in detail.
foreach inst $::eco_new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      eco_touch $net
    }
  }
}
set rerouted 0
dict for {name flag} $::eco_touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts $report "nets routed again: $rerouted"
flush $report

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/5_0_eco_drc.rpt -verbose 1
if {[check_antennas]} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/5_0_eco_drc.rpt -verbose 1
}

estimate_parasitics -global_routing
foreach corner $::env(CORNERS) {
  puts $report [format "%-5s setup %8.2f ps  hold %8.2f ps" $corner \
    [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}
close $report

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
