# SCAN CHAINS
# Each chain covers a sector of the core around the scan pins, out along one
# side and back along the other, so that it starts and ends beside them.
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8
set band_width 6.0
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]

proc stitch_center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc stitch_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# The pin that drives a net behind buffers and inverters, and whether
# they invert. Repair may use the kit's clock inverters (CKINVDC) on data
# nets with many loads, so they count as inverters too.
proc stitch_source {net} {
  set inverted 0
  while 1 {
    set driver [stitch_driver $net]
    if {$driver eq ""} { return [list "" $inverted] }
    set master [[[$driver getInst] getMaster] getName]
    if {[regexp {^(CK)?INV} $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match BUF* $master]} {
      return [list $driver $inverted]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Buffers and inverters left without a load once a scan input is moved.
proc stitch_prune {net} {
  set removed 0
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    set driver [stitch_driver $net]
    if {$loads || $driver eq ""} break
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} break
    set next [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
    incr removed
  }
  return $removed
}

# The clock port behind a clock pin, through clock gates and buffers.
proc stitch_clock_root {iterm} {
  while 1 {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [stitch_driver $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[string match BUF* $master]} {
      set iterm [$inst findITerm A]
    } else {
      utl::error FLW 60 "clock path through [$inst getName] ($master)"
    }
  }
}

# The input pin of the scan_out gate that traces back to scan_in, and the
# net that now feeds it.
proc stitch_ends {block chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver [stitch_driver $net]
  while {[string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set driver [stitch_driver [[[$driver getInst] findITerm A] getNet]]
  }
  set gate [$driver getInst]
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set source [$iterm getNet]
    while 1 {
      set bterms [$source getBTerms]
      if {[llength $bterms]} break
      set from [stitch_driver $source]
      if {$from eq "" || ![string match BUF* [[[$from getInst] getMaster] getName]]} break
      set source [[[$from getInst] findITerm A] getNet]
    }
    foreach bterm [$source getBTerms] {
      if {[$bterm getName] eq "scan_in\[$chain\]"} {
        return [list $iterm [$iterm getNet]]
      }
    }
  }
  utl::error FLW 61 "scan_out\[$chain\] is not driven by a gate of scan_in\[$chain\]"
}

# Out along the first half of a group by growing radius and back along the
# second, in bands that alternate direction.
proc stitch_out_and_back {flops band} {
  set by_angle [lsort -real -decreasing -index 1 $flops]
  set half [expr {([llength $by_angle] + 1) / 2}]
  set order {}
  foreach part [list [lrange $by_angle 0 $half-1] [lrange $by_angle $half end]] outward {1 0} {
    set bands {}
    foreach flop $part {
      dict lappend bands [expr {int([lindex $flop 2] / $band)}] $flop
    }
    set keys [lsort -integer [dict keys $bands]]
    if {!$outward} { set keys [lreverse $keys] }
    set turn $outward
    foreach key $keys {
      set row [lsort -real -index 1 [dict get $bands $key]]
      if {$turn} { set row [lreverse $row] }
      lappend order {*}$row
      set turn [expr {!$turn}]
    }
  }
  return $order
}

# SCAN FLOPS
# A flop with an asynchronous clear is a reset synchronizer stage and stays
# off the chains; any other flop or latch must already be a scan flop. Clock
# gates are the only other sequential cells.
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set scan_x 0.0
set scan_y 0.0
set pins 0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_(in|out)\[} [$bterm getName]]} {
    lassign [stitch_center [$bterm getBBox]] x y
    set scan_x [expr {$scan_x + $x}]
    set scan_y [expr {$scan_y + $y}]
    incr pins
  }
}
if {$pins != 2 * $chain_count} {
  utl::error FLW 62 "found $pins scan pins, expected [expr {2 * $chain_count}]"
}
set scan_x [expr {$scan_x / $pins}]
set scan_y [expr {$scan_y / $pins}]

# Spare flops (spare_*) stay out of the chains, but for the spares that a
# fix has used: USED_SPARES names the committed list of them (one instance
# name first on each line, # starts a comment), and a used spare flop is
# stitched like any other flop. Without the list every spare flop is skipped.
set used_spares {}
if {[info exists ::env(USED_SPARES)] && $::env(USED_SPARES) ne ""} {
  set list_file [open $::env(USED_SPARES)]
  foreach line [split [read $list_file] "\n"] {
    set line [string trim [lindex [split $line #] 0]]
    if {$line ne ""} { lappend used_spares [lindex $line 0] }
  }
  close $list_file
}
set core_flops {}
set cfg_flops {}
set kept 0
set spares 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [$inst findITerm GCLK] ne "NULL"} continue
  set name [$inst getName]
  if {[string match spare_* $name] && [lsearch -exact $used_spares $name] < 0} {
    incr spares
    continue
  }
  if {[$inst findITerm RESETN] ne "NULL" || [$inst findITerm SETN] ne "NULL"} {
    incr kept
    continue
  }
  set scan_in [$inst findITerm SI]
  if {$scan_in eq "NULL"} {
    utl::error FLW 63 "$name ([$master getName]) is neither a scan flop nor a synchronizer stage"
  }
  if {[stitch_source [$scan_in getNet]] ne [list [$inst findITerm QN] 0]} {
    utl::error FLW 64 "$name is stitched already"
  }
  lassign [stitch_center [$inst getBBox]] x y
  set dx [expr {($x - $scan_x) / $dbu}]
  set dy [expr {($y - $scan_y) / $dbu}]
  set flop [list $inst [expr {atan2($dy, $dx)}] [expr {hypot($dx, $dy)}]]
  switch [stitch_clock_root [$inst findITerm CLK]] {
    clk_core { lappend core_flops $flop }
    clk_cfg { lappend cfg_flops $flop }
    default { utl::error FLW 65 "$name is clocked by neither clk_core nor clk_cfg" }
  }
}
if {$kept != 4} {
  utl::error FLW 66 "found $kept flops with an asynchronous clear, expected the four synchronizer stages"
}
if {$spares} {
  utl::info FLW 73 "scan chains: $spares spare flops skipped"
}

# CHAIN LENGTHS
set total [expr {[llength $core_flops] + [llength $cfg_flops]}]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend lengths [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
}
if {[llength $cfg_flops] > [lindex $lengths end]} {
  utl::error FLW 67 "[llength $cfg_flops] clk_cfg flops do not fit one chain of [lindex $lengths end]"
}

# SECTORS
# Chain 0 takes the westmost sector. The clk_cfg segment goes to the chain
# whose sector holds the segment's mean angle.
set cfg_angle [expr {[tcl::mathop::+ 0.0 {*}[lmap flop $cfg_flops {lindex $flop 1}]] / max(1, [llength $cfg_flops])}]
set by_angle [lsort -real -decreasing -index 1 $core_flops]
set cfg_chain [expr {$chain_count - 1}]
for {set candidate 0} {$candidate < $chain_count} {incr candidate} {
  set first 0
  for {set chain 0} {$chain < $candidate} {incr chain} { incr first [lindex $lengths $chain] }
  set last [expr {$first + [lindex $lengths $candidate] - [llength $cfg_flops] - 1}]
  if {$last < $first || $cfg_angle >= [lindex $by_angle $last 1]} {
    set cfg_chain $candidate
    break
  }
}

set sectors {}
set first 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set count [lindex $lengths $chain]
  if {$chain == $cfg_chain} { incr count -[llength $cfg_flops] }
  lappend sectors [lrange $by_angle $first [expr {$first + $count - 1}]]
  incr first $count
}

# STITCH
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %7s %8s %8s %s" chain flops latches wire_um clocks]
set latch_index 0
set pruned 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lmap flop [stitch_out_and_back [lindex $sectors $chain] $band_width] {lindex $flop 0}]
  set segments [list clk_core $order]
  if {$chain == $cfg_chain} {
    lappend segments clk_cfg [lmap flop [stitch_out_and_back $cfg_flops $band_width] {lindex $flop 0}]
  }

  lassign [stitch_ends $block $chain] out_pin net
  $out_pin disconnect
  set previous ""
  set wire 0.0
  set latches 0
  set length 0
  set clocks {}
  foreach {clock flops} $segments {
    if {![llength $flops]} continue
    lappend clocks $clock
    if {$previous ne ""} {
      # The latch is clocked with the flop that launches into it and is open
      # while that clock is low, so the next domain's flop takes the old
      # value at a shared edge.
      set latch [odb::dbInst_create $block $lockup_master scan_lockup_$latch_index]
      set latch_net scan_lockup_${latch_index}_q
      incr latch_index
      incr latches
      set location [[lindex $flops 0] getLocation]
      $latch setLocation [lindex $location 0] [lindex $location 1]
      $latch setPlacementStatus PLACED
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm D] connect $net
      set net [odb::dbNet_create $block $latch_net]
      [$latch findITerm Q] connect $net
    }
    foreach inst $flops {
      set scan_in [$inst findITerm SI]
      set old [$scan_in getNet]
      $scan_in disconnect
      $scan_in connect $net
      incr pruned [stitch_prune $old]
      if {$previous ne ""} {
        lassign [stitch_center [$previous getBBox]] x0 y0
        lassign [stitch_center [$inst getBBox]] x1 y1
        set wire [expr {$wire + (abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
      }
      set net [[$inst findITerm QN] getNet]
      set previous $inst
      incr length
    }
  }
  if {[$previous findITerm SI] eq "NULL"} {
    utl::error FLW 68 "chain $chain would end on [$previous getName]"
  }
  $out_pin connect $net
  puts $report [format "%-6d %7d %8d %8.0f %s" $chain $length $latches $wire [join $clocks " then "]]
}
close $report
utl::info FLW 69 "scan chains: $total flops on $chain_count chains of [lsort -unique $lengths], clk_cfg segment on chain $cfg_chain, $pruned buffers and inverters freed"
