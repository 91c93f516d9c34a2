# PLACED UTILIZATION AND ASPECT RATIO
# At global placement, cells (port buffers and taps included) and banks must
# fill the level's window of the core (54% to 60% for the released block,
# sized for a starting utilization of 54%), and the core must stand between
# 1.4:1 and 1.6:1. The final utilization is reported alongside.
set placed_range $::env(PLACED_UTILIZATION)
set aspect_range {1.4 1.6}

set platform $::env(FLOW_HOME)/platforms/asap7
foreach lef [list asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
             asap7sc7p5t_28_SL_1x_220121a.lef $::env(BANK_MASTER).lef] {
  read_lef $platform/lef/$lef
}
read_def $::env(LAYOUT_DEF)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc master_area {master} {
  expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

set report [open $::env(REPORT) w]
set failures 0
proc note {text} {
  puts $::report $text
  puts $text
}
proc fail {text} {
  note "FAIL  $text"
  incr ::failures
}

# CORE
# As the flow's configuration sets it: the rows stop short of it under the
# banks, so the DEF alone does not give it.
# A block under ifeq ($(FLOW_VARIANT),name) counts only for that variant.
set config [open $::env(FLOW_CONFIG)]
set core_area_setting ""
set active 1
foreach line [split [read $config] \n] {
  if {[regexp {^ifeq\s+\(\$\(FLOW_VARIANT\),(\w+)\)} $line -> variant]} {
    set active [expr {$variant eq $::env(FLOW_VARIANT)}]
  } elseif {[regexp {^endif} $line]} {
    set active 1
  } elseif {$active} {
    regexp {^export\s+CORE_AREA\s*[?:]?=\s*(.*?)\s*$} $line -> core_area_setting
  }
}
close $config
if {[llength $core_area_setting] != 4} {
  fail "no CORE_AREA in $::env(FLOW_CONFIG)"
  close $report
  exit 1
}
lassign $core_area_setting core_left core_bottom core_right core_top
set width [expr {$core_right - $core_left}]
set height [expr {$core_top - $core_bottom}]
set core_area [expr {$width * $height}]
set aspect [expr {$width / $height}]
note [format "core %.2f x %.2f um, aspect %.3f:1" $width $height $aspect]
lassign $aspect_range low high
if {$aspect < $low || $aspect > $high} {
  fail [format "aspect %.3f:1, expected %.1f:1 to %.1f:1" $aspect $low $high]
}

# FINAL LAYOUT
set final_cells 0.0
set banks 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
  if {[$master isBlock]} {
    set banks [expr {$banks + [master_area $master]}]
  } else {
    set final_cells [expr {$final_cells + [master_area $master]}]
  }
}
note [format "final layout: cells %.1f um2, banks %.1f um2, utilization %.1f%%" \
  $final_cells $banks [expr {100.0 * ($final_cells + $banks) / $core_area}]]

# GLOBAL PLACEMENT
# Read from the placed DEF's text, on the same die, with the masters above.
set placed [open $::env(PLACED_DEF)]
set in_components 0
set placed_cells 0.0
set placed_banks 0.0
set unknown 0
set die_matches 0
while {[gets $placed line] >= 0} {
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
    set die [$block getDieArea]
    set die_matches [expr {$x0 == [$die xMin] && $y0 == [$die yMin] && $x1 == [$die xMax] && $y1 == [$die yMax]}]
  } elseif {[regexp {^COMPONENTS } $line]} {
    set in_components 1
  } elseif {[regexp {^END COMPONENTS} $line]} {
    set in_components 0
  } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> name]} {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      incr unknown
    } elseif {[$master isBlock]} {
      set placed_banks [expr {$placed_banks + [master_area $master]}]
    } elseif {![regexp {^(FILLER|DECAP)} $name]} {
      set placed_cells [expr {$placed_cells + [master_area $master]}]
    }
  }
}
close $placed
if {!$die_matches} {
  fail "the placed DEF has another die than the final layout, or none"
}
if {$unknown} {
  fail "$unknown placed components have no LEF master"
}
set utilization [expr {100.0 * ($placed_cells + $placed_banks) / $core_area}]
note [format "global placement: cells %.1f um2, banks %.1f um2, utilization %.1f%%" \
  $placed_cells $placed_banks $utilization]
lassign $placed_range low high
if {$utilization < $low || $utilization > $high} {
  fail [format "utilization at global placement %.1f%%, expected %.0f%% to %.0f%%" $utilization $low $high]
}

note [expr {$failures ? "FAIL  $failures failures" : "PASS  utilization and aspect ratio"}]
close $report
exit [expr {$failures != 0}]
