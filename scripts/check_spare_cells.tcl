# SPARE CELLS
# Every placed cell lies within 20 um of a grid group's centroid, and a tie
# cell drives at most 16 spare inputs.
set reach_limit 20.0
set fanout_limit 16

set report [open $::env(REPORT) w]
set failures 0
proc note {text} {
  puts $::report $text
  puts $text
}
proc pass {text} {
  note "PASS  $text"
}
proc fail {text} {
  note "FAIL  $text"
  incr ::failures
}
proc finish {{subject "spare cells"}} {
  note [expr {$::failures ? "FAIL  $::failures failures" : "PASS  $subject"}]
  close $::report
  exit [expr {$::failures != 0}]
}

# EXPECTED GROUPS
# The kinds of each group and the pool names come from the creation script.
set spare_script [file join [file dirname [file normalize [info script]]] .. flow scripts spare_cells.tcl]
if {[catch {open $spare_script} source]} {
  fail "can't read $spare_script"
  finish
}
set command ""
foreach line [split [read $source] \n] {
  append command $line \n
  if {![info complete $command]} continue
  if {[regexp {^\s*set\s+spare_(grid|pool)_(cells|areas)\s} $command]} {
    eval $command
  }
  set command ""
}
close $source
foreach name {spare_grid_cells spare_pool_cells spare_pool_areas} {
  if {![info exists $name]} {
    fail "no $name in $spare_script"
    finish
  }
}
set pools [lmap {area patterns} $spare_pool_areas {string cat pool_ $area}]

# LAYOUT
set platform $::env(FLOW_HOME)/platforms/asap7
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef
             asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef} {
  read_lef $platform/lef/$lef
}
if {[catch {read_def $::env(LAYOUT_DEF)} message] || [ord::get_db_block] eq "NULL"} {
  fail "can't read $::env(LAYOUT_DEF): $message"
  finish
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc kind_of {inst} {
  regsub {_ASAP7_75t_L$} [[$inst getMaster] getName] {}
}

proc inputs_of {inst} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { lappend iterms $iterm }
  }
  return $iterms
}

# SELF-CHECK
# With SELF_CHECK=1 the check runs on three damaged copies of the layout in
# the report's folder instead, and must fail on each for its own fault: a
# spare input moved onto a signal net of the design, a spare flop's clock
# pin moved onto the clock, and a layout without spare cells.
if {[info exists ::env(SELF_CHECK)] && $::env(SELF_CHECK)} {
  set folder [file dirname [file normalize $::env(REPORT)]]
  set spares {}
  set signal ""
  set clock ""
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      lappend spares $inst
    } elseif {$signal eq "" && [regexp {^(NAND|NOR|AO|OA)} [[$inst getMaster] getName]]} {
      set signal [[lindex [inputs_of $inst] 0] getNet]
    }
  }
  set clock [[$block findBTerm clk_core] getNet]
  set gate ""
  set flop ""
  foreach inst $spares {
    switch -glob [kind_of $inst] {
      NAND2* { if {$gate eq ""} { set gate [$inst findITerm A] } }
      SDFH* { if {$flop eq ""} { set flop [$inst findITerm CLK] } }
    }
  }
  if {![llength $spares] || $gate eq "" || $flop eq "" || $signal eq "" || $clock eq "NULL"} {
    fail "self-check: the layout has no spare NAND2, spare flop, design gate or clk_core net to damage"
    finish
  }

  set cases {}
  set tie [$gate getNet]
  $gate disconnect
  $gate connect $signal
  write_def $folder/spare_damaged_input.def
  lappend cases input "[[$gate getInst] getName]/A on [$signal getName]" "not one spare tie cell"
  $gate disconnect
  $gate connect $tie

  set tie [$flop getNet]
  $flop disconnect
  $flop connect $clock
  write_def $folder/spare_damaged_clock.def
  lappend cases clock "[[$flop getInst] getName]/CLK on [$clock getName]" "clock pins not tied low"
  $flop disconnect
  $flop connect $tie

  foreach inst $spares {
    odb::dbInst_destroy $inst
  }
  foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} { odb::dbNet_destroy $net }
  }
  write_def $folder/spare_damaged_none.def
  lappend cases none "[llength $spares] spare cells removed" "no spare cells"

  foreach {case damage expected} $cases {
    set copy $folder/spare_damaged_$case.def
    set child_report $folder/spare_damaged_$case.rpt
    set status [catch {exec env SELF_CHECK=0 LAYOUT_DEF=$copy REPORT=$child_report \
      [info nameofexecutable] -exit -no_init [file normalize [info script]] > $folder/spare_damaged_$case.log 2>@1}]
    file delete $copy
    set lines {}
    if {[file exists $child_report]} {
      set file [open $child_report]
      set lines [lsearch -all -inline [split [read $file] \n] FAIL*]
      close $file
    }
    if {$status && [llength [lsearch -all $lines *$expected*]]} {
      pass "self-check $case ($damage): the check fails"
    } else {
      fail "self-check $case ($damage): the check gives no '$expected' failure"
    }
    foreach line $lines { note "        $line" }
  }
  finish self-check
}

# SPARE CELLS BY GROUP
# Names are spare_GROUP_KIND_INDEX, with GROUP grid_COLUMN_LINE or pool_AREA.
set groups {}
set kinds {}
set spare_count 0
set unplaced {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  incr spare_count
  if {![$inst isPlaced]} { lappend unplaced $name }
  if {![regexp {^spare_(grid_\d+_\d+|pool_[a-z]+)_[a-z0-9]+_\d+$} $name -> group]} {
    fail "$name names no group"
    continue
  }
  dict lappend groups $group $inst
  dict incr kinds [kind_of $inst]
}
if {!$spare_count} {
  fail "no spare cells in $::env(LAYOUT_DEF)"
  finish
}

if {[llength $unplaced]} {
  fail "[llength $unplaced] spare cells not placed: [lrange $unplaced 0 4]"
}

note [format "%-12s %6s" kind cells]
foreach kind [lsort [dict keys $kinds]] {
  note [format "%-12s %6d" $kind [dict get $kinds $kind]]
}
note [format "%-12s %6d" total $spare_count]

# COUNTS
# Each group holds exactly its list of kinds, plus tie cells.
proc group_counts {cells} {
  set counts {}
  foreach inst $cells {
    set kind [kind_of $inst]
    if {$kind ne "TIELOx1"} { dict incr counts $kind }
  }
  return $counts
}
proc same_counts {counts expected} {
  if {[dict size $counts] != [dict size $expected]} { return 0 }
  dict for {kind count} $expected {
    if {![dict exists $counts $kind] || [dict get $counts $kind] != $count} { return 0 }
  }
  return 1
}

set before $failures
set grid_groups [lsort -dictionary [lsearch -all -inline [dict keys $groups] grid_*]]
set grid_cells 0
set grid_ties 0
foreach group $grid_groups {
  set cells [dict get $groups $group]
  set counts [group_counts $cells]
  if {![same_counts $counts $spare_grid_cells]} {
    fail "$group holds {$counts}, expected {$spare_grid_cells}"
  }
  incr grid_cells [llength $cells]
  incr grid_ties [expr {[llength $cells] - [tcl::mathop::+ 0 {*}[dict values $counts]]}]
}
set grid_size [tcl::mathop::+ {*}[dict values $spare_grid_cells]]
if {![llength $grid_groups]} {
  fail "no grid groups"
} else {
  note [format "grid: %d groups, %d cells (%d each and %d tie cells)" \
    [llength $grid_groups] $grid_cells $grid_size $grid_ties]
}

set pool_size [tcl::mathop::+ {*}[dict values $spare_pool_cells]]
foreach pool $pools {
  if {![dict exists $groups $pool]} {
    fail "no $pool"
    continue
  }
  set cells [dict get $groups $pool]
  set counts [group_counts $cells]
  if {![same_counts $counts $spare_pool_cells]} {
    fail "$pool holds {$counts}, expected {$spare_pool_cells}"
  }
  note [format "%s: %d cells (%d and %d tie cells)" $pool [llength $cells] \
    [tcl::mathop::+ 0 {*}[dict values $counts]] [expr {[llength $cells] - [tcl::mathop::+ 0 {*}[dict values $counts]]}]]
}
foreach group [dict keys $groups] {
  if {![string match grid_* $group] && $group ni $pools} {
    fail "$group is neither a grid group nor one of the pools $pools"
  }
}
if {$failures == $before} {
  pass [format "counts: %d grid groups of %d cells and %d pools of %d, besides tie cells" \
    [llength $grid_groups] $grid_size [llength $pools] $pool_size]
}

# INPUTS TIED
# Every input of a spare cell is on a net that a spare tie cell of the same
# group drives and that reaches only spare inputs of that group.
proc group_of {inst} {
  if {[regexp {^spare_(grid_\d+_\d+|pool_[a-z]+)_} [$inst getName] -> group]} { return $group }
  return ""
}
set before $failures
set tie_nets {}
set inputs 0
foreach {group cells} $groups {
  foreach inst $cells {
    foreach iterm [inputs_of $inst] {
      incr inputs
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        fail "$pin is open"
        continue
      }
      dict set tie_nets [$net getName] $net
    }
  }
}
set largest_fanout 0
dict for {name net} $tie_nets {
  set drivers {}
  set loads 0
  set strangers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      lappend drivers $inst
    } elseif {[group_of $inst] eq ""} {
      lappend strangers [$inst getName]
    } else {
      incr loads
    }
  }
  set driver [lindex $drivers 0]
  if {[llength $drivers] != 1 || [kind_of $driver] ne "TIELOx1" || [group_of $driver] eq ""} {
    fail "net $name of spare inputs is driven by [llength $drivers] pins ([lmap inst $drivers {$inst getName}]), not one spare tie cell"
    continue
  }
  set group [group_of $driver]
  foreach iterm [$net getITerms] {
    set other [group_of [$iterm getInst]]
    if {$other ne "" && $other ne $group} {
      lappend strangers [[$iterm getInst] getName]
    }
  }
  if {[llength [$net getBTerms]]} {
    lappend strangers "port [[lindex [$net getBTerms] 0] getName]"
  }
  if {[llength $strangers]} {
    fail "tie net $name of $group also reaches [lrange $strangers 0 4]"
  }
  if {$loads > $fanout_limit} {
    fail "tie net $name drives $loads inputs, limit $fanout_limit"
  }
  set largest_fanout [expr {max($largest_fanout, $loads)}]
}
if {$failures == $before} {
  pass "inputs tied: $inputs spare inputs on [dict size $tie_nets] tie nets of their own group, at most $largest_fanout loads a tie cell"
}

# OUTPUTS OPEN
# A spare output has no net, or a net with no other pin.
set before $failures
set outputs 0
foreach {group cells} $groups {
  foreach inst $cells {
    if {[kind_of $inst] eq "TIELOx1"} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      incr outputs
      set net [$iterm getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] loads net [$net getName]"
      }
    }
  }
}
if {$failures == $before} {
  pass "outputs open: $outputs spare outputs"
}

# SCAN AND CLOCK
# A spare flop's scan input and the clock pins of spare flops and clock
# gates must be on a spare tie net, and the flop's output open.
proc on_tie_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || ![string match spare_* [$net getName]]} { return 0 }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [string match TIELO* [[[$driver getInst] getMaster] getName]]
        && [string match spare_* [[$driver getInst] getName]]} { return 1 }
  }
  return 0
}
set flops 0
set chained {}
set clocked {}
foreach {group cells} $groups {
  foreach inst $cells {
    set scan_in [$inst findITerm SI]
    set clock_pin [$inst findITerm CLK]
    if {$scan_in ne "NULL"} {
      incr flops
      set scan_out [$inst findITerm QN]
      if {![on_tie_net $scan_in] || ($scan_out ne "NULL" && [$scan_out getNet] ne "NULL"
          && [llength [[$scan_out getNet] getITerms]] > 1)} {
        lappend chained [$inst getName]
      }
    }
    if {$clock_pin ne "NULL" && ![on_tie_net $clock_pin]} {
      lappend clocked "[$inst getName] on [expr {[$clock_pin getNet] eq "NULL" ? "no net" : [[$clock_pin getNet] getName]}]"
    }
  }
}
if {!$flops} {
  fail "no spare flops"
} elseif {[llength $chained]} {
  fail "[llength $chained] spare flops in a scan chain: [lrange $chained 0 4]"
} else {
  pass "scan: $flops spare flops with the scan input tied and QN open"
}
if {[llength $clocked]} {
  fail "[llength $clocked] spare clock pins not tied low: [lrange $clocked 0 4]"
} else {
  pass "clock: every spare clock pin tied low"
}

# REACH OF THE GRID
# Distance from each placed standard cell of the design (taps, fill and
# decap cells aside) to the centroid of the nearest grid group.
set centroids {}
foreach group $grid_groups {
  set sum_x 0.0
  set sum_y 0.0
  set cells [dict get $groups $group]
  foreach inst $cells {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  lappend centroids [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]
}

proc nearest {centroids x y} {
  set best Inf
  foreach {group_x group_y} $centroids {
    set distance [expr {hypot($x - $group_x, $y - $group_y)}]
    if {$distance < $best} { set best $distance }
  }
  return $best
}

set placed 0
set farthest 0.0
set farthest_cell ""
if {[llength $centroids]} {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced] || [string match spare_* [$inst getName]]} continue
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
    set box [$inst getBBox]
    set distance [nearest $centroids [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    incr placed
    if {$distance > $farthest} {
      set farthest $distance
      set farthest_cell $inst
    }
  }
}
set farthest [expr {$farthest / $dbu}]
if {!$placed} {
  fail "no placed standard cells to measure from"
} else {
  set where [format "%s at %.1f %.1f um" [$farthest_cell getName] \
    [expr {[lindex [$farthest_cell getLocation] 0] / $dbu}] [expr {[lindex [$farthest_cell getLocation] 1] / $dbu}]]
  set text [format "reach: %d placed cells within %.2f um of a grid group (%s), limit %.0f um" \
    $placed $farthest $where $reach_limit]
  if {$farthest > $reach_limit} { fail $text } else { pass $text }
}

finish
