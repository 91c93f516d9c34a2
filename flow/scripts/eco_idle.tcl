# METAL-ONLY ECO: STATUS.IDLE ON THE COMPACT DERIVATIVE
# Every cell, fill included, keeps its master and place. The new function is
# made of spare cells, each the nearest free spare of its kind to the pins it
# joins; their inputs leave the tie nets, and only the nets that gain or lose
# a pin are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_idle_start.odb 6_0_idle_start.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set report [open $::env(REPORTS_DIR)/6_0_idle.rpt w]

# NAMES
# The database keeps the brackets of an escaped name escaped.
proc idle_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 200 "idle ECO: no instance $name"
  }
  return $inst
}

proc idle_pin {inst_name pin} {
  set iterm [[idle_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 201 "idle ECO: no pin $pin on $inst_name"
  }
  return $iterm
}

proc idle_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc idle_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc idle_centroid {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# A net that loses a pin, and every new net, is routed again. A net that
# only gains a pin keeps its wires, and the router adds the branch, so that
# long nets keep their upper layers.
set ::idle_touched [dict create]
set ::idle_gained [dict create]

proc idle_touch {net} {
  if {$net ne "NULL"} {
    dict set ::idle_touched [$net getName] 1
  }
}

# SPARE CELLS
# A spare is free while every input sits on a tie net of the spare groups and
# its output drives nothing.
proc idle_on_tie {iterm} {
  set net [$iterm getNet]
  expr {$net ne "NULL" && [string match spare_* [$net getName]]}
}

proc idle_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![idle_on_tie $iterm]} { return 0 }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getITermCount] > 1} { return 0 }
  }
  return 1
}

set ::idle_spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set master [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] ""]
    if {$master ne "TIELOx1" && [idle_free $inst]} {
      lappend ::idle_spares [list $inst $master [idle_center $inst]]
    }
  }
}
set kinds [dict create]
foreach spare $::idle_spares { dict incr kinds [lindex $spare 1] }
utl::info FLW 202 "idle ECO: [llength $::idle_spares] free spare cells: $kinds"

proc idle_take {kind point pattern} {
  set best -1
  set best_distance 0
  set index 0
  foreach spare $::idle_spares {
    lassign $spare inst master center
    if {$master eq $kind && [string match $pattern [$inst getName]]} {
      set distance [idle_distance $center $point]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    incr index
  }
  if {$best < 0} {
    utl::error FLW 203 "idle ECO: no free spare $kind ($pattern)"
  }
  set inst [lindex $::idle_spares $best 0]
  set ::idle_spares [lreplace $::idle_spares $best $best]
  return $inst
}

# The pin of an existing net nearest to a point.
proc idle_nearest_pin {net point} {
  set best ""
  foreach iterm [$net getITerms] {
    set center [idle_center [$iterm getInst]]
    if {$best eq "" || [idle_distance $center $point] < [idle_distance $best $point]} {
      set best $center
    }
  }
  return $best
}

# Two nets' nearest pair of pins, as their midpoint.
proc idle_meeting {net_a net_b} {
  set best ""
  set best_distance 0
  foreach iterm_a [$net_a getITerms] {
    set a [idle_center [$iterm_a getInst]]
    foreach iterm_b [$net_b getITerms] {
      set b [idle_center [$iterm_b getInst]]
      set distance [idle_distance $a $b]
      if {$best eq "" || $distance < $best_distance} {
        set best [idle_centroid [list $a $b]]
        set best_distance $distance
      }
    }
  }
  return $best
}

# Spare cells and their tie nets are dont_touch, so that no repair uses
# them; the ECO lifts that for the pins it moves and sets it again.
proc idle_connect {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set held [list $inst $net]
  if {$old ne "NULL"} { lappend held $old }
  set states [lmap object $held {$object isDoNotTouch}]
  foreach object $held { $object setDoNotTouch 0 }
  idle_touch $old
  $iterm disconnect
  $iterm connect $net
  if {[$net getWire] eq "NULL" || [info exists ::env(IDLE_REROUTE_ALL)]} {
    idle_touch $net
  } else {
    dict set ::idle_gained [$net getName] 1
  }
  foreach object $held state $states { $object setDoNotTouch $state }
}

# FUNCTIONS
# Each function is one spare gate: name, kind, and for each input pin the
# function or existing pin that drives it. Two-input AND and OR are OA22 and
# AO22 with both pins of a pair on one net. The cone is the AND of
# pipeline_idle (no unit busy: 13 nets of the shadow copy's enable, whose
# tree also holds the sequence state and settle count), the result at the
# port (head valid), the synchronized core reset, no write held on W, and
# NOR(UPDATE_BUSY source, write held on AW). Cells that synthesis or
# repair named change with every new layout of the derivative, and
# scripts/idle_terms.py finds them again from the earlier layout's netlist.
# A spare hold buffer sits ahead of the flop's D: the path from the slave's
# aw_held on clk_cfg is three gates long, and the nearest register leaf
# may be one of the latest of the tree.
set terms {
  setup_19    {u_setup.stage_valid[19]$_SDFF_PP0_ QN}
  setup_20    {u_setup.stage_valid[20]$_SDFF_PP0_ QN}
  setup_21    {u_setup.stage_valid[21]$_SDFF_PP0_ QN}
  setup_22    {u_setup.stage_valid[22]$_SDFF_PP0_ QN}
  setup_18    {u_setup.stage_valid[18]$_SDFF_PP0_ QN}
  setup_23    {u_setup.stage_valid[23]$_SDFF_PP0_ QN}
  setup_10_17 {_072644_ Y}
  head        {u_accum.head_valid$_SDFFE_PP0P_ QN}
  setup_2_9   {_079365_ Y}
  units       {_073382_ Y}
  fill_3      {u_cache.u_fill.u_track_fifo.count[3]$_SDFF_PP0_ QN}
  fill_4      {u_cache.u_fill.u_track_fifo.count[4]$_SDFF_PP0_ QN}
  filter_2    {u_filter.valid_2$_SDFF_PP0_ QN}
  setup_1     {u_setup.stage_valid[1]$_SDFF_PP0_ QN}
  core_reset  {rebuffer2707 Y}
  w_idle      {u_cfg.u_slave.w_held$_DFF_P_ QN}
  aw_held     {_059478_ Y}
  update_busy {_076998_ Y}
  select_high {_069624_ Y}
  select_low  {_069627_ Y}
  read_other  {_081829_ Y}
}

set functions {
  idle_setup_a    NAND2x1 {A setup_19 B setup_20}
  idle_setup_b    NAND2x1 {A setup_21 B setup_22}
  idle_setup      NOR2x1  {A idle_setup_a B idle_setup_b}
  idle_late_a     NAND2x1 {A setup_18 B setup_23}
  idle_late_b     NAND2x1 {A setup_10_17 B head}
  idle_late       NOR2x1  {A idle_late_a B idle_late_b}
  idle_fill_a     NAND2x1 {A fill_3 B fill_4}
  idle_fill_b     NAND2x1 {A filter_2 B setup_1}
  idle_fill       NOR2x1  {A idle_fill_a B idle_fill_b}
  idle_units_a    NAND2x1 {A units B setup_2_9}
  idle_units_b    NAND2x1 {A core_reset B w_idle}
  idle_units      NOR2x1  {A idle_units_a B idle_units_b}
  idle_front      NAND2x1 {A idle_setup B idle_late}
  idle_back       NAND2x1 {A idle_fill B idle_units}
  idle_core       NOR2x1  {A idle_front B idle_back}
  idle_slave      NOR2x1  {A update_busy B aw_held}
  idle_next       OA22x2  {A1 idle_core A2 idle_core B1 idle_slave B2 idle_slave}
  idle_hold       HB1xp67 {A idle_next}
  status_select   OA22x2  {A1 select_high A2 select_high B1 select_low B2 select_low}
  status_idle_bit NOR2x1  {A status_idle_q B update_busy}
  status_read     AO22x1  {A1 status_select A2 status_idle_bit B1 read_other B2 read_other}
}

# The read value joins the OA21 ahead of rdata_q[1] in place of its other term.
set read_load {_081830_ A2}

# New global routes stay below M6, so that the upper layers keep their shapes.
set_global_routing_layer_adjustment M6-M7 1.0
global_route -start_incremental

# NETS OF THE TERMS
set term_nets [dict create]
foreach {term driver} $terms {
  set net [[idle_pin {*}$driver] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 204 "idle ECO: $driver drives no net"
  }
  dict set term_nets $term $net
}

# SPARE GATES
# In order: each gate's point is the centroid of the gates it takes and, for
# an existing net, that net's pin nearest to them (or the nearest pair of
# pins of its two nets).
set function_insts [dict create]
set function_nets [dict create]
set used {}
foreach {function kind inputs} $functions {
  set points {}
  set nets {}
  foreach {pin source} $inputs {
    if {[dict exists $function_insts $source]} {
      lappend points [idle_center [dict get $function_insts $source]]
    } elseif {[dict exists $term_nets $source]} {
      lappend nets [dict get $term_nets $source]
    }
  }
  if {[string match status_* $function]} {
    lappend points [idle_center [[idle_pin {*}$read_load] getInst]]
  }
  set nets [lsort -unique $nets]
  if {![llength $points] && [llength $nets] == 2} {
    lappend points [idle_meeting {*}$nets]
  } else {
    set anchor [idle_centroid $points]
    foreach net $nets {
      lappend points [idle_nearest_pin $net $anchor]
    }
  }
  set point [idle_centroid $points]
  set inst [idle_take $kind $point spare_*]
  dict set function_insts $function $inst
  set net [odb::dbNet_create $block $function]
  idle_connect [$inst findITerm Y] $net
  dict set function_nets $function $net
  lappend used [list [$inst getName] $function]
  puts $report [format "%-16s %-8s %-36s at %6.1f %6.1f (point %6.1f %6.1f)" $function $kind [$inst getName] \
    {*}[idle_center $inst] {*}$point]
}

# STATUS FLOP
# A spare flop of the configuration pool, nearest to the gates that it
# drives and that drive it.
set flop_point [idle_centroid [list [idle_center [dict get $function_insts idle_next]] \
  [idle_center [dict get $function_insts status_idle_bit]]]]
set flop [idle_take SDFHx1 $flop_point spare_pool_cfg_*]
set status_net [odb::dbNet_create $block status_idle_q]
idle_connect [$flop findITerm QN] $status_net
idle_connect [$flop findITerm D] [dict get $function_nets idle_hold]
dict set function_nets status_idle_q $status_net
lappend used [list [$flop getName] status_idle_q]
puts $report [format "%-16s %-8s %-36s at %6.1f %6.1f" status_idle_q SDFHx1 [$flop getName] {*}[idle_center $flop]]

# GATE INPUTS
foreach {function kind inputs} $functions {
  set inst [dict get $function_insts $function]
  foreach {pin source} $inputs {
    if {[dict exists $function_nets $source]} {
      set net [dict get $function_nets $source]
    } else {
      set net [dict get $term_nets $source]
    }
    idle_connect [$inst findITerm $pin] $net
  }
}
idle_connect [idle_pin {*}$read_load] [dict get $function_nets status_read]

# CLOCK
# The nearest clk_core leaf net of an ungated group; a clock gate's leaves
# carry the gate's name instead of clk_core. A leaf that clocks only clock
# gates is skipped, because its edge comes earlier than the registers' by
# the gate and its tree, which the new flop's hold to its chain neighbour
# cannot take.
proc idle_clocks_register {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] findITerm SI] ne "NULL"} { return 1 }
  }
  return 0
}

set flop_center [idle_center $flop]
set best_leaf ""
foreach net [$block getNets] {
  if {![string match clknet_leaf_*_clk_core [$net getName]] || ![idle_clocks_register $net]} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set distance [idle_distance [idle_center [$iterm getInst]] $flop_center]
      if {$best_leaf eq "" || $distance < $best_distance} {
        set best_leaf $net
        set best_distance $distance
      }
    }
  }
}
idle_connect [$flop findITerm CLK] $best_leaf
puts $report [format "clock: %s, leaf buffer %.1f um away" [$best_leaf getName] $best_distance]

# SCAN
# Between two neighbours of one chain on the same clk_core leaf or another
# clk_core leaf, where the detour is shortest: the previous flop's chain net
# drives the new flop's SI, and the new flop's QN the next flop's SI.
proc idle_clock_root {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return "" }
  if {[string match *_clk_core [$net getName]] || [$net getName] eq "clk_core"} { return clk_core }
  return [$net getName]
}

set best_link ""
foreach inst [$block getInsts] {
  set scan_in [$inst findITerm SI]
  if {$scan_in eq "NULL" || [string match spare_* [$inst getName]]} continue
  if {[idle_clock_root [$inst findITerm CLK]] ne "clk_core"} continue
  set net [$scan_in getNet]
  if {$net eq "NULL"} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || [[$driver getMaster] findMTerm SI] eq "NULL"} continue
  if {[idle_clock_root [$driver findITerm CLK]] ne "clk_core"} continue
  set detour [expr {[idle_distance [idle_center $driver] $flop_center] + \
    [idle_distance $flop_center [idle_center $inst]] - [idle_distance [idle_center $driver] [idle_center $inst]]}]
  if {$best_link eq "" || $detour < $best_detour} {
    set best_link [list $driver $inst $net]
    set best_detour $detour
  }
}
lassign $best_link previous next chain_net
idle_connect [$flop findITerm SI] $chain_net
idle_connect [$next findITerm SI] $status_net
idle_connect [$flop findITerm SE] [[$next findITerm SE] getNet]
puts $report [format "scan: %s -> %s -> %s, detour %.1f um, scan enable %s" [$previous getName] [$flop getName] \
  [$next getName] $best_detour [[[$next findITerm SE] getNet] getName]]

# USED SPARES
set list_file [open $::env(REPORTS_DIR)/used_spares.txt w]
foreach entry [lsort -index 0 $used] {
  puts $list_file [format "%-36s %s" {*}$entry]
}
close $list_file

# ROUTING
# Only the nets that gained or lost a pin lose their wires and are routed
# again, globally and then in detail.
set rerouted 0
dict for {name flag} $::idle_touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts $report "nets routed again: $rerouted, nets that keep their wires and gain a branch: [dict size $::idle_gained]"
flush $report
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_idle.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_idle_drc.rpt -verbose 1

estimate_parasitics -global_routing
foreach corner $::env(CORNERS) {
  puts $report [format "%-5s setup %8.2f ps  hold %8.2f ps" $corner \
    [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}
close $report

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
