# FLOORPLAN AND SCAN CHECK
# Holds the placed design and the flow's settings to the floorplan and scan
# targets of the specification. Each failing rule prints FAIL; the script
# exits 1 if any did.
set platform $::env(FLOW_HOME)/platforms/asap7
foreach lef [list asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
             asap7sc7p5t_28_SL_1x_220121a.lef $::env(BANK_MASTER).lef] {
  read_lef $platform/lef/$lef
}
read_def $::env(PLACED_DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc fail {rule text} {
  puts "FAIL  $rule: $text"
  incr ::failures
}

proc pass {rule text} {
  puts "PASS  $rule: $text"
}

proc microns {value} {
  expr {$value / $::dbu}
}

# Flow settings as the configuration gives them.
# A block under ifeq ($(FLOW_VARIANT),name) counts only for that variant.
set settings {}
set config [open $::env(FLOW_CONFIG)]
set active 1
foreach line [split [read $config] \n] {
  if {[regexp {^ifeq\s+\(\$\(FLOW_VARIANT\),(\w+)\)} $line -> variant]} {
    set active [expr {$variant eq $::env(FLOW_VARIANT)}]
  } elseif {[regexp {^endif} $line]} {
    set active 1
  } elseif {$active && [regexp {^export\s+(\w+)\s*[?:]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config

# The net that drives a pin, traced back through buffers and inverters, as
# the name of a port or of the driving instance's pin.
proc source_of {iterm} {
  while 1 {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set iterm [$inst findITerm A]
  }
}

# The core as the configuration sets it; the rows may stop short of it.
lassign [dict get $settings CORE_AREA] core_left core_bottom core_right core_top
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]

# Spare cells (names starting spare_) sit outside the clock gate and scan
# rules: their inputs are tied and they join no chain. A spare that a fix
# has used is named in the list that USED_SPARES gives (instance name first
# on each line, # starts a comment) and counts like any other cell.
set used_spares {}
if {[info exists ::env(USED_SPARES)] && $::env(USED_SPARES) ne ""} {
  set list_file [open $::env(USED_SPARES)]
  foreach line [split [read $list_file] "\n"] {
    set line [string trim [lindex [split $line #] 0]]
    if {$line ne ""} { lappend used_spares [lindex $line 0] }
  }
  close $list_file
}
set banks {}
set cells {}
set spares 0
set used {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    lappend banks $inst
  } elseif {[string match spare_* $name] && $name ni $used_spares} {
    incr spares
  } elseif {![[$inst getMaster] isEndCap] && [[$inst getMaster] getType] ne "CORE_WELLTAP"} {
    lappend cells $inst
    if {[string match spare_* $name] && $name in $used_spares} { lappend used $inst }
  }
}

# A used spare flop counts as gated only where its clock pin traces back to
# a clock gate's output.
if {[info exists ::env(USED_SPARES)] && $::env(USED_SPARES) ne ""} {
  set used_flops 0
  set ungated 0
  foreach inst $used {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$inst findITerm GCLK] ne "NULL"} continue
    incr used_flops
    if {[source_of $clock_pin] in {clk_core clk_cfg}} { incr ungated }
  }
  puts "NOTE  spares: $spares spare cells skipped by the clock gate and scan rules,\
    used spares counted like the design's cells: [llength $used] (flops $used_flops, ungated $ungated)"
  set missing {}
  foreach name $used_spares {
    if {![string match spare_* $name] || [$block findInst $name] eq "NULL"} { lappend missing $name }
  }
  if {[llength $missing]} {
    fail spares "[llength $missing] listed names are no spare cell of the layout: [lrange $missing 0 4]"
  }
} elseif {$spares} {
  puts "NOTE  spares: $spares spare cells skipped by the clock gate and scan rules"
}

# UTILIZATION
# Starting utilization counts the synthesized cells and the banks over the core.
set masters {}
set netlist [open $::env(SYNTH_NETLIST)]
set synth_area 0.0
foreach line [split [read $netlist] \n] {
  if {[regexp {^\s+([A-Za-z0-9_]+)\s+\S+\s+\($} $line -> name]} {
    set master [[ord::get_db] findMaster $name]
    if {$master ne "NULL"} {
      set synth_area [expr {$synth_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
}
close $netlist
# The level's own target and tolerance (54 +/- 2% for the released block).
lassign $::env(START_UTILIZATION) target tolerance
set utilization [expr {100.0 * $synth_area / $core_area}]
set aspect [expr {($core_right - $core_left) / ($core_top - $core_bottom)}]
if {abs($utilization - $target) > $tolerance} {
  fail utilization [format "starting utilization %.1f%%, target %s +/- %s%%" $utilization $target $tolerance]
} else {
  pass utilization [format "starting utilization %.1f%%, target %s +/- %s%%" $utilization $target $tolerance]
}
if {$aspect < 1.4 || $aspect > 1.6} {
  fail utilization [format "core aspect %.2f:1, target about 1.5:1" $aspect]
} else {
  pass utilization [format "core %.1f x %.1f um, aspect %.2f:1" \
    [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}] $aspect]
}

# MACROS
set before $failures
# Eight banks in four mirrored pairs sharing a pin channel: pair k has bank
# {k[1],0,k[0]} on the left (MY) and {k[1],1,k[0]} on the right (R0), or
# R180 and MX where the flow turns the pairs. A level that sets its least
# channel (BANK_CHANNEL) keeps at least that width and one row, and a strip
# of rows (BANK_STRIP) may stand between the row and the north edge.
set orientations {MY R0}
if {[dict exists $settings BANK_ORIENTATION] && [dict get $settings BANK_ORIENTATION] eq "turned"} {
  set orientations {R180 MX}
}
set least_channel 10.0
if {[dict exists $settings BANK_CHANNEL]} {
  set least_channel [dict get $settings BANK_CHANNEL]
}
set strip 0.0
if {[dict exists $settings BANK_STRIP]} {
  set strip [dict get $settings BANK_STRIP]
}
set bank_box {}
foreach inst $banks {
  set name [$inst getName]
  if {[[$inst getMaster] getName] ne $::env(BANK_MASTER) || ![regexp {g_bank\\?\[([0-7])\\?\]} $name -> bank]} {
    fail macros "unexpected macro $name"
    continue
  }
  set box [$inst getBBox]
  dict set bank_box $bank [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  set orient [lindex $orientations [expr {($bank >> 1) & 1}]]
  if {[$inst getOrient] ne $orient} {
    fail macros "bank $bank is [$inst getOrient], expected $orient"
  }
  if {![$inst isFixed]} {
    fail macros "bank $bank is not fixed"
  }
  lassign [dict get $bank_box $bank] x0 y0 x1 y1
  if {$x0 < $core_left || $y0 < $core_bottom || $x1 > $core_right || $y1 > $core_top} {
    fail macros "bank $bank lies outside the core"
  }
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail macros "bank $bank is off the manufacturing grid"
  }
}
if {[dict size $bank_box] != 8} {
  fail macros "[dict size $bank_box] banks, expected 8"
} else {
  set row_bottom $core_top
  for {set pair 0} {$pair < 4} {incr pair} {
    set left_bank [expr {(($pair >> 1) << 2) | ($pair & 1)}]
    set right_bank [expr {$left_bank | 2}]
    lassign [dict get $bank_box $left_bank] left_x0 left_y0 left_x1 left_y1
    lassign [dict get $bank_box $right_bank] right_x0 right_y0 right_x1 right_y1
    set channel [expr {$right_x0 - $left_x1}]
    if {$channel < $least_channel - 0.001 || abs($left_y0 - $right_y0) > 0.001} {
      fail macros [format "pair %d: banks %d and %d do not share a channel of %g um (%.2f um)" \
        $pair $left_bank $right_bank $least_channel $channel]
    }
    set row_bottom [expr {min($row_bottom, $left_y0)}]
  }
  set overlaps 0
  foreach {first box_a} $bank_box {
    foreach {second box_b} $bank_box {
      if {$first < $second && [lindex $box_a 0] < [lindex $box_b 2] && [lindex $box_b 0] < [lindex $box_a 2] &&
          [lindex $box_a 1] < [lindex $box_b 3] && [lindex $box_b 1] < [lindex $box_a 3]} {
        fail macros "banks $first and $second overlap"
      }
    }
  }
  set top [tcl::mathfunc::max {*}[lmap {bank box} $bank_box {lindex $box 3}]]
  if {$core_top - $strip - $top > 0.05} {
    fail macros [format "bank row is %.3f um below the north core edge" [expr {$core_top - $top}]]
  }
  if {[dict exists $settings BANK_CHANNEL]} {
    set bottoms [lsort -unique [lmap {bank box} $bank_box {format %.3f [lindex $box 1]}]]
    if {[llength $bottoms] != 1} {
      fail macros "the banks stand in [llength $bottoms] rows, expected one"
    }
  }
  if {$failures == $before} {
    pass macros [format "8 banks in mirrored pairs, row from %.2f um to the north edge" $row_bottom]
  }
}

# KEEP-OUTS
# Rows stay a halo away from the banks, and no row piece under 14 um remains.
set halo_x [dict get $settings MACRO_ROWS_HALO_X]
set halo_y [dict get $settings MACRO_ROWS_HALO_Y]
set bad_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_x0 [microns [$box xMin]]
  set row_y0 [microns [$box yMin]]
  set row_x1 [microns [$box xMax]]
  set row_y1 [microns [$box yMax]]
  if {$row_x1 - $row_x0 < 14.0} { incr bad_rows }
  foreach {bank bank_area} $bank_box {
    lassign $bank_area x0 y0 x1 y1
    if {$row_x0 < $x1 + $halo_x - 0.001 && $row_x1 > $x0 - $halo_x + 0.001 &&
        $row_y0 < $y1 + $halo_y - 0.001 && $row_y1 > $y0 - $halo_y + 0.001} {
      incr bad_rows
    }
  }
}
set bad_cells 0
foreach inst $cells {
  set box [$inst getBBox]
  foreach {bank bank_area} $bank_box {
    lassign $bank_area x0 y0 x1 y1
    if {[microns [$box xMin]] < $x1 && [microns [$box xMax]] > $x0 &&
        [microns [$box yMin]] < $y1 && [microns [$box yMax]] > $y0} {
      incr bad_cells
    }
  }
}
if {$bad_rows || $bad_cells} {
  fail keep-outs "$bad_rows rows inside a bank halo or under 14 um, $bad_cells cells over a bank"
} else {
  pass keep-outs "rows keep ${halo_x} x ${halo_y} um from the banks, no row piece under 14 um"
}

# PINS
set die [$block getDieArea]
set die_middle [microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set sides {req_ west res_ west fill_ north axi_ south clk_ south rst_ south scan_ south}
set layers {west {M4 M6} east {M4 M6} north {M5 M7} south {M5 M7}}
set lowest_request $core_top
set highest_result $core_bottom
set bad_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set box [$bterm getBBox]
  set pin_layer ""
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] { set pin_layer [[$shape getTechLayer] getName] }
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    if {$pin_layer ne "M9"} { fail pins "$name is on $pin_layer, not M9"; incr bad_pins }
    continue
  }
  if {$pin_layer eq ""} { fail pins "$name is not placed"; incr bad_pins; continue }
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[$box xMin] <= [$die xMin]} { set edge west } elseif {[$box xMax] >= [$die xMax]} { set edge east
  } elseif {[$box yMax] >= [$die yMax]} { set edge north } else { set edge south }
  set expected ""
  foreach {prefix side} $sides { if {[string match $prefix* $name]} { set expected $side; break } }
  if {$edge ne $expected} { fail pins "$name is on the $edge edge, expected $expected"; incr bad_pins }
  if {$pin_layer ni [dict get $layers $edge]} { fail pins "$name is on $pin_layer on the $edge edge"; incr bad_pins }
  if {[string match req_* $name]} {
    set lowest_request [expr {min($lowest_request, $y)}]
    if {[info exists row_bottom] && $y > $row_bottom} { fail pins "$name lies beside the bank row"; incr bad_pins }
  }
  if {[string match res_* $name]} { set highest_result [expr {max($highest_result, $y)}] }
  if {$name in {clk_core clk_cfg} && abs($x - $die_middle) > 5.0} {
    fail pins "$name is [format %.1f [expr {$x - $die_middle}]] um from the middle of the south edge"; incr bad_pins
  }
  if {[regexp {^fill_data_beat\[([0-9]+)\]$} $name -> bit] && [dict size $bank_box] == 8} {
    set pair [expr {$bit / 64}]
    set left_x [lindex [dict get $bank_box [expr {(($pair >> 1) << 2) | ($pair & 1)}]] 0]
    set right_x [lindex [dict get $bank_box [expr {(($pair >> 1) << 2) | ($pair & 1) | 2}]] 2]
    if {$x < $left_x || $x > $right_x} { fail pins "$name is not above pair $pair"; incr bad_pins }
  }
}
if {$highest_result >= $lowest_request} {
  fail pins "result pins reach above the lowest request pin"; incr bad_pins
}
if {!$bad_pins} {
  pass pins "every port on its edge and layers; request pins below the bank row, result pins below them"
}

# ROUTING LAYERS
set signal_layers "[dict get $settings MIN_ROUTING_LAYER]-[dict get $settings MAX_ROUTING_LAYER]"
if {$signal_layers ne "M2-M7"} {
  fail layers "the flow routes signals on $signal_layers, expected M2-M7 (M8 and M9 are power)"
} else {
  pass layers "signals on $signal_layers"
}
# Straps and rails only; the via stacks leave short pads on M3 and M4. The
# M7 straps join the M6 straps to the M8 and M9 mesh.
set grid_layers {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && max([$shape getDX], [$shape getDY]) > 2.0 * $dbu} {
        dict set grid_layers [[$shape getTechLayer] getName] 1
      }
    }
  }
}
set grid_layers [lsort [dict keys $grid_layers]]
if {$grid_layers ne {M1 M2 M5 M6 M7 M8 M9}} {
  fail layers "the power grid uses $grid_layers, expected M1 M2 M5 M6 M7 M8 M9"
} else {
  pass layers "power grid on $grid_layers"
}

# SUPPLY
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}]} { incr unconnected }
    }
  }
}
if {$unconnected} {
  fail supply "$unconnected supply pins are not on VDD or VSS"
}
# The cells are not yet legal after global placement, so the grid is checked
# as a grid; the pin rule above covers the cells.
set grid_faults 0
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name -floorplanning} message]} {
    fail supply "$net_name: $message"
    incr grid_faults
  }
}
if {!$unconnected && !$grid_faults} {
  pass supply "every supply pin is on VDD or VSS, and both grids are connected"
}

# CLOCK GATES
set gates 0
foreach inst $cells {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  incr gates
  set source [source_of [$inst findITerm SE]]
  if {$source ne "scan_en"} {
    fail clock-gates "[$inst getName] takes its test enable from '$source', not scan_en"
  }
}
if {!$gates} {
  fail clock-gates "no clock gate found"
} else {
  pass clock-gates "$gates clock gates checked"
}

# SCAN
# Every flop but the reset synchronizers is a scan flop enabled by scan_en.
# Until the chains are stitched, each scan input holds its own flop.
set scan_flops {}
set plain_flops 0
set stitched 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match DFFH* $master] || [string match DFFL* $master]} { incr plain_flops; continue }
  if {![string match SDF* $master]} continue
  lappend scan_flops $inst
  if {[source_of [$inst findITerm SE]] ne "scan_en"} {
    fail scan "[$inst getName] takes its scan enable elsewhere than from scan_en"
  }
  if {[source_of [$inst findITerm SI]] ne "[$inst getName]/QN"} { incr stitched }
}
if {$plain_flops} {
  fail scan "$plain_flops flops without a scan input"
}
if {!$stitched} {
  puts "NOTE  scan: [llength $scan_flops] scan flops, chains not stitched yet, so the chain rule was not checked"
} else {
  set chain_flops {}
  set lengths {}
  for {set chain 0} {$chain < 8} {incr chain} {
    # From the gate that drives scan_out, back to scan_in, flop by flop and
    # through lockup latches.
    set port "scan_out\[$chain\]"
    set gate [lindex [split [source_of [$block findBTerm $port]] /] 0]
    set walker ""
    foreach input [[$block findInst $gate] getITerms] {
      if {[$input isInputSignal] && [source_of $input] ne "scan_en"} { set walker [source_of $input] }
    }
    set length 0
    while 1 {
      if {[regexp {^(.*)/QN$} $walker -> flop]} {
        incr length
        dict incr chain_flops $flop
        set walker [source_of [[$block findInst $flop] findITerm SI]]
      } elseif {[regexp {^(.*)/Q$} $walker -> latch] &&
                [string match DLL* [[[$block findInst $latch] getMaster] getName]]} {
        set walker [source_of [[$block findInst $latch] findITerm D]]
      } else {
        break
      }
    }
    if {$walker ne "scan_in\[$chain\]"} {
      fail scan "chain $chain does not run from scan_in\[$chain\] to $port (stops at '$walker')"
    }
    lappend lengths $length
  }
  if {[dict size $chain_flops] != [llength $scan_flops]} {
    fail scan "chains hold [dict size $chain_flops] of [llength $scan_flops] scan flops"
  }
  pass scan "8 chains of [join $lengths {, }] flops"
}

if {$failures} {
  puts "check-floorplan: $failures rules failed"
  exit 1
}
puts "check-floorplan: all rules passed"
