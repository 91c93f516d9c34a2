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
foreach lef [list asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
             asap7sc7p5t_28_SL_1x_220121a.lef $::env(BANK_MASTER).lef] {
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

proc group_of {inst} {
  if {[regexp {^spare_(grid_\d+_\d+|pool_[a-z]+)_} [$inst getName] -> group]} { return $group }
  return ""
}

proc on_tie_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || ![string match spare_* [$net getName]]} { return 0 }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [string match TIELO* [[[$driver getInst] getMaster] getName]]
        && [string match spare_* [[$driver getInst] getName]]} { return 1 }
  }
  return 0
}

# The pins that show a spare in use: an input on a net other than a spare
# tie net, or an output with a load.
proc uses_of {inst} {
  set uses {}
  if {[kind_of $inst] eq "TIELOx1"} { return $uses }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && ![on_tie_net $iterm]} {
      lappend uses "$pin on [$net getName]"
    } elseif {[$iterm isOutputSignal] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend uses "$pin to [$net getName]"
    }
  }
  return $uses
}

# USED SPARES LIST
# USED_SPARES names the committed list of the spares that a fix has used,
# one a line with the instance name first and then the function it serves.
# A # starts a comment. Without the list no spare is used.
set list_given [expr {[info exists ::env(USED_SPARES)] && $::env(USED_SPARES) ne ""}]
set used {}
if {$list_given} {
  if {[catch {open $::env(USED_SPARES)} list_file]} {
    fail "can't read the list of used spares $::env(USED_SPARES)"
    finish
  }
  set number 0
  foreach line [split [read $list_file] "\n"] {
    incr number
    set line [string trim [lindex [split $line #] 0]]
    if {$line eq ""} continue
    set name [lindex $line 0]
    set function [lrange $line 1 end]
    if {![llength $function]} {
      fail "$::env(USED_SPARES) line $number: $name is given no function"
    }
    if {[dict exists $used $name]} {
      fail "$::env(USED_SPARES) line $number: $name is listed twice"
      continue
    }
    dict set used $name $function
  }
  close $list_file
}

# SELF-CHECK
# With SELF_CHECK=1 the check runs on damaged copies of the layout in the
# report's folder instead, and must fail on each for its own fault: an
# unused spare's input moved onto a signal net of the design, an unused
# spare flop's clock pin moved onto the clock, and a layout without spare
# cells. Given a list of used spares, a copy of the list without its first
# name must fail on the layout as it stands, naming that spare.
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
    if {[dict exists $used [$inst getName]]} continue
    switch -glob [kind_of $inst] {
      NAND2* { if {$gate eq ""} { set gate [$inst findITerm A] } }
      SDFH* { if {$flop eq ""} { set flop [$inst findITerm CLK] } }
    }
  }
  if {![llength $spares] || $gate eq "" || $flop eq "" || $signal eq "" || $clock eq "NULL"} {
    fail "self-check: the layout has no unused spare NAND2 or spare flop, design gate or clk_core net to damage"
    finish
  }

  set cases {}
  if {$list_given && [dict size $used]} {
    set dropped [lindex [dict keys $used] 0]
    set source [open $::env(USED_SPARES)]
    set copy [open $folder/spare_damaged_unlisted.spares w]
    foreach line [split [read -nonewline $source] "\n"] {
      if {[lindex [string trim [lindex [split $line #] 0]] 0] ne $dropped} { puts $copy $line }
    }
    close $copy
    close $source
    lappend cases unlisted "$dropped left off the list" "$dropped is used" \
      $::env(LAYOUT_DEF) $folder/spare_damaged_unlisted.spares
  }

  set tie [$gate getNet]
  $gate disconnect
  $gate connect $signal
  set list_path [expr {$list_given ? $::env(USED_SPARES) : ""}]
  write_def $folder/spare_damaged_input.def
  lappend cases input "[[$gate getInst] getName]/A on [$signal getName]" "not one spare tie cell" \
    $folder/spare_damaged_input.def $list_path
  $gate disconnect
  $gate connect $tie

  set tie [$flop getNet]
  $flop disconnect
  $flop connect $clock
  write_def $folder/spare_damaged_clock.def
  lappend cases clock "[[$flop getInst] getName]/CLK on [$clock getName]" "clock pins not tied low" \
    $folder/spare_damaged_clock.def $list_path
  $flop disconnect
  $flop connect $tie

  foreach inst $spares {
    odb::dbInst_destroy $inst
  }
  foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} { odb::dbNet_destroy $net }
  }
  write_def $folder/spare_damaged_none.def
  lappend cases none "[llength $spares] spare cells removed" "no spare cells" \
    $folder/spare_damaged_none.def $list_path

  if {!$list_given || ![dict size $used]} {
    note "NOTE  self-check unlisted: not run, since USED_SPARES names no list of used spares to shorten"
  }
  foreach {case damage expected layout list_path} $cases {
    set child_report $folder/spare_damaged_$case.rpt
    set status [catch {exec env SELF_CHECK=0 LAYOUT_DEF=$layout USED_SPARES=$list_path REPORT=$child_report \
      [info nameofexecutable] -exit -no_init [file normalize [info script]] > $folder/spare_damaged_$case.log 2>@1}]
    file delete [expr {$case eq "unlisted" ? $list_path : $layout}]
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

# USED SPARES
# Each listed spare is in use: every input off the spare tie nets, every
# output loaded, and the clock pin of a flop or clock gate on a clock of
# the block. Any other spare in use fails, and so does a listed one that is
# not.
proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      BUF* { set iterm [$inst findITerm A] }
      ICG* { set iterm [$inst findITerm CLK] }
      default { return "" }
    }
  }
  return ""
}

set before $failures
set used_kinds {}
dict for {name function} $used {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "listed $name is not in the layout"
    continue
  }
  if {[group_of $inst] eq ""} {
    fail "listed $name is not a spare cell of a group"
    continue
  }
  if {[kind_of $inst] eq "TIELOx1"} {
    fail "listed $name is a tie cell"
    continue
  }
  if {![llength [uses_of $inst]]} {
    fail "listed $name is not used: its inputs are tied and its outputs open"
    continue
  }
  dict incr used_kinds [kind_of $inst]
  set faults {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin "$name/[[$iterm getMTerm] getName]"
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL"} {
        lappend faults "used spare $pin is open"
      } elseif {[on_tie_net $iterm]} {
        lappend faults "used spare $pin is still on tie net [$net getName]"
      }
    } elseif {[$iterm isOutputSignal]} {
      if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        lappend faults "used spare $pin drives no load"
      }
    }
  }
  set clock ""
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL" && ![on_tie_net $clock_pin]} {
    set clock [clock_root $clock_pin]
    if {$clock ni {clk_core clk_cfg}} {
      lappend faults "used spare $name/CLK is on net [[$clock_pin getNet] getName], which no clock of the block drives"
    }
  }
  note [format "used  %-28s %-8s %-12s %s%s" $name [kind_of $inst] [group_of $inst] $function \
    [expr {$clock eq "" ? "" : " (clock $clock)"}]]
  foreach fault $faults { fail $fault }
}
if {$list_given} {
  note [format "%-12s %6s" kind used]
  foreach kind [lsort [dict keys $used_kinds]] {
    note [format "%-12s %6d" $kind [dict get $used_kinds $kind]]
  }
  note [format "%-12s %6d" total [tcl::mathop::+ 0 {*}[dict values $used_kinds]]]
}

set unlisted {}
foreach {group cells} $groups {
  foreach inst $cells {
    if {[dict exists $used [$inst getName]]} continue
    set uses [uses_of $inst]
    if {[llength $uses]} { lappend unlisted [list [$inst getName] $uses] }
  }
}
foreach cell [lrange $unlisted 0 9] {
  lassign $cell name uses
  fail "$name is used but not on the list of used spares ([join $uses {, }])"
}
if {[llength $unlisted] > 10} {
  fail "[expr {[llength $unlisted] - 10}] more spares are used but not listed"
}

# A tie cell is left without loads once a fix has taken every input that it
# tied, which is accepted only where the group has a used spare.
set idle_ties 0
foreach {group cells} $groups {
  set group_used 0
  foreach inst $cells {
    if {[dict exists $used [$inst getName]]} { set group_used 1 }
  }
  foreach inst $cells {
    if {[kind_of $inst] ne "TIELOx1"} continue
    set loads 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isInputSignal]} { incr loads }
      }
    }
    if {$loads} continue
    if {$group_used} {
      incr idle_ties
    } else {
      fail "tie cell [$inst getName] drives no input"
    }
  }
}
if {$list_given} {
  note "tie cells: $idle_ties left without loads beside used spares"
  if {$failures == $before} {
    pass "used: [dict size $used] listed spares in use, every input off its tie net and every output loaded,\
      no other spare in use"
  }
}

# INPUTS TIED
# Every input of an unused spare cell is on a net that a spare tie cell of
# the same group drives and that reaches only spare inputs of that group.
set before $failures
set tie_nets {}
set inputs 0
foreach {group cells} $groups {
  foreach inst $cells {
    if {[dict exists $used [$inst getName]]} continue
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
# An unused spare's output has no net, or a net with no other pin.
set before $failures
set outputs 0
foreach {group cells} $groups {
  foreach inst $cells {
    if {[kind_of $inst] eq "TIELOx1" || [dict exists $used [$inst getName]]} continue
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
# An unused spare flop's scan input and the clock pins of unused spare flops
# and clock gates must be on a spare tie net, and the flop's output open.
set flops 0
set chained {}
set clocked {}
foreach {group cells} $groups {
  foreach inst $cells {
    if {[dict exists $used [$inst getName]]} continue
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
