package require json

source [file join [file dirname [info script]] power_load.tcl]
source [file join [file dirname [info script]] .. flow scripts units.tcl]

set unsimulated 0
dict for {origin count} $origins {
  if {$origin ni {vcd propagated clock constant}} {
    incr unsimulated $count
  }
}
if {$unsimulated > 0} {
  fail "$unsimulated pins have no simulated activity, such as [lindex $missed 0]"
}

# POWER BY GROUP
report_power -digits 6 -format json > $work/breakdown_$corner.json
set source [open $work/breakdown_$corner.json]
if {[catch {json::json2dict [read $source]} groups]} {
  fail "the power report by group cannot be parsed: $groups"
}
close $source
foreach group {Sequential Combinational Clock Macro Total} {
  foreach field {internal switching leakage total} {
    if {![dict exists $groups $group $field] || ![string is double -strict [dict get $groups $group $field]]} {
      fail "the power report by group has no $field figure for $group"
    }
  }
}

# POWER BY CELL
# Reads report_power's table of instances into the caller's array, as a
# list of internal, switching and leakage power in W by name. Escaped
# brackets in the names are taken as plain ones.
proc read_instance_power {cells file table} {
  upvar 1 $table power
  report_power -instances $cells -digits 6 > $file
  set source [open $file]
  set number 0
  set rows 0
  while {[gets $source line] >= 0} {
    incr number
    if {[regexp {^\s*$|^\s+Internal\s+Switching\s+Leakage\s+Total\s*$|^\s+Power\s+Power\s+Power\s+Power \(Watts\)\s*$|^-+$} $line]} {
      continue
    }
    if {![regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> internal switching leakage total name]
        || ![string is double -strict $internal] || ![string is double -strict $switching]
        || ![string is double -strict $leakage] || ![string is double -strict $total]
        || $internal != $internal || $switching != $switching || $leakage != $leakage} {
      close $source
      fail "line $number of $file cannot be parsed: $line"
    }
    set power([string map {\\ {}} $name]) [list $internal $switching $leakage]
    incr rows
  }
  close $source
  if {$rows != [llength $cells]} {
    fail "$file has $rows instances, not [llength $cells]"
  }
}

set cells [get_cells *]
read_instance_power $cells $work/breakdown_cells_$corner.txt power

# CELL GROUPS
# The groups follow the power engine's: a cell whose every output is in the
# clock network belongs to the clock tree, then registers, then the rest.
# Cells without outputs are the fill, tap and decap cells.
foreach register [all_registers -cells] {
  set is_register([string map {\\ {}} [get_full_name $register]]) 1
}
set registers {}
foreach inst $cells {
  set name [string map {\\ {}} [get_full_name $inst]]
  set master [get_property $inst ref_name]
  set outputs [get_pins -of_objects $inst -filter "direction == output"]
  set clock_outputs 0
  foreach pin $outputs {
    incr clock_outputs [sta::is_clock $pin]
  }
  set library_cell [get_lib_cells -of_objects $inst]
  if {$master eq $::env(BANK_MASTER)} {
    set cell_group($name) banks
  } elseif {[llength $outputs] == 0} {
    set cell_group($name) physical
  } elseif {$clock_outputs == [llength $outputs]} {
    if {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]} {
      set cell_group($name) clock_buffers
    } elseif {[string match ICG* $master]} {
      set cell_group($name) clock_gates
    } else {
      fail "clock tree cell $name ($master) is neither buffer, inverter nor clock gate"
    }
  } elseif {[info exists is_register($name)]} {
    set cell_group($name) registers
    lappend registers $inst
  } elseif {[string match hold* $name]} {
    set cell_group($name) hold
  } else {
    set cell_group($name) logic
  }

  # The threshold voltage is read from the master's suffix and must agree
  # with the library that the cell was bound to.
  if {$cell_group($name) in {banks physical}} {
    set cell_threshold($name) none
    continue
  }
  set library [get_property [get_property $library_cell library] name]
  if {![regexp {_ASAP7_75t_(L|SL)$} $master -> suffix]
      || ![regexp {^asap7sc7p5t_[A-Z]+_(S?LVT)_} $library -> library_threshold]
      || $library_threshold ne [dict get {L LVT SL SLVT} $suffix]} {
    fail "$name ($master from $library) has no LVT or SLVT suffix matching its library"
  }
  set cell_threshold($name) $library_threshold
}

# REGISTER CLOCK PINS
# Every register pin but the clock keeps its duty and loses its toggles, so
# that a second report gives each register's clock pin internal power
# alone, with its state-dependent tables weighted as in the workload. The
# register part is the first report less this one.
set quiet {}
set clock_rates {}
foreach inst $registers {
  foreach pin [get_pins -of_objects $inst] {
    if {![get_property $pin is_register_clock]} {
      lappend quiet $pin [lindex [get_property $pin activity] 1]
    } else {
      lappend clock_rates [expr {[lindex [get_property $pin activity] 0] * 1e-9}]
    }
  }
}
set top_rate [tcl::mathfunc::max {*}$clock_rates]
set mean_rate [expr {[tcl::mathop::+ {*}$clock_rates] / [llength $clock_rates]}]
set at_top_rate 0
foreach rate $clock_rates {
  if {$rate >= 0.99 * $top_rate} {
    incr at_top_rate
  }
}
foreach {pin duty} $quiet {
  set_power_activity -pins $pin -density 0 -duty $duty
}
read_instance_power $registers $work/breakdown_clock_pins_$corner.txt clock_pin_power

# SUMS
# Each row holds cells, internal, switching and leakage power in W.
proc add {table row cells internal switching leakage} {
  upvar 1 $table sums
  if {![info exists sums($row)]} {
    set sums($row) {0 0.0 0.0 0.0}
  }
  lassign $sums($row) count sum_internal sum_switching sum_leakage
  set sums($row) [list [expr {$count + $cells}] [expr {$sum_internal + $internal}] \
    [expr {$sum_switching + $switching}] [expr {$sum_leakage + $leakage}]]
}

set block [ord::get_db_block]
set units {
  setup      {u_setup.}
  walker     {u_walker.}
  address    {u_addr.}
  tags       {u_cache.u_tags.}
  miss_queue {u_cache.u_miss_queue.}
  fill       {u_cache.u_fill.}
  bank_logic {u_cache.u_banks.}
  crossbar   {u_crossbar.}
  filter     {u_filter.}
  accum      {u_accum.}
  cfg        {u_cfg.}
  reset      {u_core_reset. u_cfg_reset.}
}
if {[catch {find_units $block $units} named]} {
  fail $named
}
foreach name [array names class] {
  set class([string map {\\ {}} $name]) $class($name)
}
foreach name [array names unit] {
  set unit([string map {\\ {}} $name]) $unit($name)
}

set clock_pin_leakage 0.0
foreach name [array names cell_group] {
  lassign $power($name) internal switching leakage
  switch $cell_group($name) {
    registers {
      lassign $clock_pin_power($name) clock_internal clock_switching clock_leakage
      add rows clock_pins 1 $clock_internal 0.0 0.0
      add rows registers 1 [expr {$internal - $clock_internal}] $switching $leakage
      set clock_pin_leakage [expr {$clock_pin_leakage + $clock_leakage}]
    }
    hold {
      add rows logic 1 $internal $switching $leakage
    }
    default {
      add rows $cell_group($name) 1 $internal $switching $leakage
    }
  }
  if {$cell_group($name) ne "physical"} {
    add leakage_rows "$cell_group($name) $cell_threshold($name)" 1 0.0 0.0 $leakage
  }

  # Units: the clock tree, banks and fill cells in rows of their own
  if {$cell_group($name) in {clock_buffers clock_gates physical}} {
    set row $cell_group($name)
  } elseif {$cell_group($name) eq "banks"} {
    set row bank_macros
  } elseif {[info exists unit($name)]} {
    set row $unit($name)
  } elseif {[regexp {^([^.]+)\.} $name -> top]} {
    fail "$name lies in $top, which is no unit"
  } else {
    set row unassigned
  }
  add by_unit $row 1 $internal $switching $leakage
  if {[info exists cell_threshold($name)] && $cell_threshold($name) eq "SLVT"} {
    add slvt_rows $row 1 0.0 0.0 0.0
  }
  if {[info exists class($name)] && $class($name) eq $row} {
    add named_rows $row 1 0.0 0.0 0.0
  }
}

# TOTALS
proc milliwatts {watts} {
  return [expr {1e3 * $watts}]
}
set bank_mw $::env(BANK_MW)
set banks_counted [expr {[llength $banks] * $bank_mw}]
set engine_total [milliwatts [dict get $groups Total total]]
set counted_total [expr {$engine_total - [milliwatts [dict get $groups Macro total]] + $banks_counted}]

foreach row {clock_buffers clock_gates clock_pins registers logic banks} {
  if {![info exists rows($row)] || [lindex $rows($row) 0] == 0} {
    fail "no cells in the group $row"
  }
}
foreach key [dict keys $units] {
  if {![info exists by_unit($key)] && $key ne "bank_logic"} {
    fail "no cells in unit $key"
  }
}

proc row_total {row} {
  lassign $row cells internal switching leakage
  return [milliwatts [expr {$internal + $switching + $leakage}]]
}

# REPORT
set report [open $::env(REPORT) w]
puts $report "Power at $corner on the sustained workload, activity of $::env(VCD) under $::env(VCD_SCOPE)"
puts $report "layout $::env(LAYOUT_DEF)"
puts $report "parasitics $::env(SPEF)"
puts $report [format "Figures in mW. Each bank counts at %.1f mW in the total, in place of its Liberty power;" $bank_mw]
puts $report "the share is of that total."
puts $report ""

set heading "%-34s %7s %9s %9s %9s %9s %7s"
set row_format "%-34s %7d %9.3f %9.3f %9.3f %9.3f %6.1f%%"
proc print_row {report label row} {
  global row_format counted_total
  lassign $row cells internal switching leakage
  set total [row_total $row]
  puts $report [format $row_format $label $cells [milliwatts $internal] [milliwatts $switching] \
    [milliwatts $leakage] $total [expr {100.0 * $total / $counted_total}]]
}

puts $report [format $heading GROUP cells internal switching leakage total share]
set labels {
  clock_buffers "clock buffers and inverters"
  clock_gates   "clock gates"
  clock_pins    "register clock pins"
  registers     "registers, apart from clock pins"
  logic         "combinational logic"
  physical      "fill, tap and decap cells"
}
set cell_rows {0 0.0 0.0 0.0}
dict for {row label} $labels {
  if {[info exists rows($row)]} {
    print_row $report $label $rows($row)
    foreach index {1 2 3} {
      lset cell_rows $index [expr {[lindex $cell_rows $index] + [lindex $rows($row) $index]}]
    }
    if {$row ne "clock_pins"} {
      lset cell_rows 0 [expr {[lindex $cell_rows 0] + [lindex $rows($row) 0]}]
    }
  }
}
print_row $report "cells" $cell_rows
puts $report [format "%-34s %7d %9s %9s %9s %9.3f %6.1f%%" [format "banks, counted at %.1f mW" $bank_mw] \
  [llength $banks] - - - $banks_counted [expr {100.0 * $banks_counted / $counted_total}]]
set sum_counted [expr {[row_total $cell_rows] + $banks_counted}]
puts $report [format "%-34s %7s %9s %9s %9s %9.3f %6.1f%%" "total" "" "" "" "" $sum_counted \
  [expr {100.0 * $sum_counted / $counted_total}]]
lassign $rows(banks) count internal switching leakage
puts $report [format "%-34s %7d %9.3f %9.3f %9.3f %9.3f %7s" "banks by Liberty, not in the total" $count \
  [milliwatts $internal] [milliwatts $switching] [milliwatts $leakage] [row_total $rows(banks)] -]
puts $report ""

puts $report [format $heading "CLOCK TREE" cells internal switching leakage total share]
set clock_tree {0 0.0 0.0 0.0}
foreach row {clock_buffers clock_gates clock_pins} {
  print_row $report [dict get $labels $row] $rows($row)
  foreach index {1 2 3} {
    lset clock_tree $index [expr {[lindex $clock_tree $index] + [lindex $rows($row) $index]}]
  }
}
lset clock_tree 0 [expr {[lindex $rows(clock_buffers) 0] + [lindex $rows(clock_gates) 0]}]
print_row $report "clock tree" $clock_tree
puts $report "The register clock pins are the registers' internal power with every other pin held at its"
puts $report "duty without toggles. The registers' own part is the rest of their power."
puts $report [format "Register clock pins toggle %.3f times a ns on average, and %d of %d at the top rate" \
  $mean_rate $at_top_rate [llength $clock_rates]]
puts $report [format "of %.3f times a ns." $top_rate]
puts $report ""

puts $report [format "%-34s %7s %9s %7s %9s %9s" "LEAKAGE BY THRESHOLD" "LVT" "" "SLVT" "" total]
puts $report [format "%-34s %7s %9s %7s %9s %9s" "" cells leakage cells leakage leakage]
set leakage_labels {
  clock_buffers "clock buffers and inverters"
  clock_gates   "clock gates"
  registers     "registers"
  hold          "hold buffers"
  logic         "other combinational logic"
}
set sums {LVT {0 0.0} SLVT {0 0.0}}
dict for {row label} $leakage_labels {
  set figures {}
  foreach threshold {LVT SLVT} {
    set key "$row $threshold"
    set count [expr {[info exists leakage_rows($key)] ? [lindex $leakage_rows($key) 0] : 0}]
    set watts [expr {[info exists leakage_rows($key)] ? [lindex $leakage_rows($key) 3] : 0.0}]
    lappend figures $count [milliwatts $watts]
    dict set sums $threshold [list [expr {[lindex [dict get $sums $threshold] 0] + $count}] \
      [expr {[lindex [dict get $sums $threshold] 1] + $watts}]]
  }
  lassign $figures lvt_cells lvt_mw slvt_cells slvt_mw
  puts $report [format "%-34s %7d %9.3f %7d %9.3f %9.3f" $label $lvt_cells $lvt_mw $slvt_cells $slvt_mw \
    [expr {$lvt_mw + $slvt_mw}]]
}
lassign [dict get $sums LVT] lvt_cells lvt_watts
lassign [dict get $sums SLVT] slvt_cells slvt_watts
if {$lvt_cells == 0 || $slvt_cells == 0} {
  fail "no LVT or no SLVT cells in the leakage table"
}
puts $report [format "%-34s %7d %9.3f %7d %9.3f %9.3f" "cells" $lvt_cells [milliwatts $lvt_watts] \
  $slvt_cells [milliwatts $slvt_watts] [milliwatts [expr {$lvt_watts + $slvt_watts}]]]
puts $report [format "%-34s %7.1f%% %8.1f%% %6.1f%% %8.1f%%" "share of cells, of cell leakage" \
  [expr {100.0 * $lvt_cells / ($lvt_cells + $slvt_cells)}] [expr {100.0 * $lvt_watts / ($lvt_watts + $slvt_watts)}] \
  [expr {100.0 * $slvt_cells / ($lvt_cells + $slvt_cells)}] [expr {100.0 * $slvt_watts / ($lvt_watts + $slvt_watts)}]]
puts $report [format "%-34s %7s %9s %7s %9s %9.3f" "banks by Liberty" "" "" "" "" [milliwatts [lindex $rows(banks) 3]]]
if {[info exists rows(physical)]} {
  puts $report [format "%-34s %7d %9s %7s %9s %9.3f" "fill, tap and decap cells" [lindex $rows(physical) 0] \
    "" "" "" [milliwatts [lindex $rows(physical) 3]]]
}
puts $report ""

set unit_heading "%-34s %7s %6s %9s %9s %9s %9s %7s"
puts $report [format $unit_heading UNIT cells SLVT internal switching leakage total share]
set unit_labels {
  setup         "setup (u_setup)"
  walker        "walker (u_walker)"
  address       "address (u_addr)"
  tags          "tags (u_cache.u_tags)"
  miss_queue    "miss queue (u_cache.u_miss_queue)"
  fill          "fill (u_cache.u_fill)"
  bank_logic    "bank logic (u_cache.u_banks)"
  crossbar      "crossbar (u_crossbar)"
  filter        "filter (u_filter)"
  accum         "accumulator (u_accum)"
  cfg           "configuration (u_cfg)"
  reset         "reset synchronizers"
  clock_buffers "clock buffers and inverters"
  clock_gates   "clock gates"
  physical      "fill, tap and decap cells"
  unassigned    "unassigned"
}
set unit_sum 0.0
set unit_cells 0
dict for {row label} $unit_labels {
  if {![info exists by_unit($row)]} {
    if {$row in {bank_logic physical unassigned}} {
      continue
    }
    fail "no cells in the unit row $label"
  }
  lassign $by_unit($row) cells_in_row internal switching leakage
  set slvt_cells_in_row [expr {[info exists slvt_rows($row)] ? [lindex $slvt_rows($row) 0] : 0}]
  puts $report [format "%-34s %7d %6d %9.3f %9.3f %9.3f %9.3f %6.1f%%" $label $cells_in_row $slvt_cells_in_row \
    [milliwatts $internal] [milliwatts $switching] [milliwatts $leakage] [row_total $by_unit($row)] \
    [expr {100.0 * [row_total $by_unit($row)] / $counted_total}]]
  set unit_sum [expr {$unit_sum + [row_total $by_unit($row)]}]
  incr unit_cells [lindex $by_unit($row) 0]
}
puts $report [format "%-34s %7d %6s %9s %9s %9s %9.3f %6.1f%%" [format "bank macros, counted at %.1f mW" $bank_mw] \
  [llength $banks] - - - - $banks_counted [expr {100.0 * $banks_counted / $counted_total}]]
set unit_sum [expr {$unit_sum + $banks_counted}]
incr unit_cells [llength $banks]
puts $report [format "%-34s %7d %6d %9s %9s %9s %9.3f %6.1f%%" "total" $unit_cells $slvt_cells "" "" "" $unit_sum \
  [expr {100.0 * $unit_sum / $counted_total}]]
set named_cells 0
foreach row [array names named_rows] {
  incr named_cells [lindex $named_rows($row) 0]
}
puts $report "Registers, clock gates and banks are found by their hierarchy prefix ($named_cells cells in the units'"
puts $report "rows), and the other logic by the unit of the nearest register or bank that it feeds. Each"
puts $report "register counts whole in its unit, clock pin included."
puts $report ""

# CHECK
# The rows must add up to the engine's own totals, and the classes must
# match its groups.
set failures {}
proc compare {label sum reference} {
  upvar 1 failures failures report report
  set difference [expr {$reference == 0 ? 1.0 : abs($sum - $reference) / abs($reference)}]
  puts $report [format "%-60s %9.3f against %9.3f %7.3f%%" $label $sum $reference [expr {100.0 * $difference}]]
  if {$difference > 1e-3} {
    lappend failures $label
  }
}
puts $report "CHECK (at most 0.1% apart)"
compare "rows, banks by Liberty, against report_power" \
  [expr {[row_total $cell_rows] + [row_total $rows(banks)]}] $engine_total
compare "rows, banks at $bank_mw mW, against the corner total" $sum_counted $counted_total
compare "units against the corner total" $unit_sum $counted_total
compare "clock tree cells against the engine's Clock group" \
  [expr {[row_total $rows(clock_buffers)] + [row_total $rows(clock_gates)]}] [milliwatts [dict get $groups Clock total]]
compare "registers against the engine's Sequential group" \
  [expr {[row_total $rows(registers)] + [row_total $rows(clock_pins)]}] [milliwatts [dict get $groups Sequential total]]
compare "combinational logic against the engine's Combinational group" \
  [row_total $rows(logic)] [milliwatts [dict get $groups Combinational total]]
compare "banks against the engine's Macro group" [row_total $rows(banks)] [milliwatts [dict get $groups Macro total]]
compare "register leakage with the clock pins alone" [milliwatts $clock_pin_leakage] \
  [milliwatts [lindex $rows(registers) 3]]
if {[lindex $rows(registers) 1] < 0} {
  lappend failures "register internal power less clock pins is negative"
}
set cell_count [expr {[lindex $cell_rows 0] + [llength $banks]}]
if {$cell_count != [llength $cells] || $unit_cells != [llength $cells]} {
  lappend failures "rows hold $cell_count and units $unit_cells cells of [llength $cells]"
}

set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
puts $report "$verdict  $corner: [format %.3f $sum_counted] mW with the banks at $bank_mw mW each[expr {[llength $failures] ? ", failed: [join $failures {; }]" : ""}]"
close $report
puts "power: $verdict $corner breakdown, report $::env(REPORT)"
exit [expr {$verdict ne "PASS"}]
