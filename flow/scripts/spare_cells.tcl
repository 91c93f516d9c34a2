# SPARE CELL KINDS
# Cells of each grid group and of each pool, besides their tie cells. The
# spare cell check reads these lists from this file. The library has no
# two-input mux, so the pools carry none.
set spare_grid_cells {
  SDFHx1 2
  INVx1 2
  BUFx2 1
  NAND2x1 2
  NOR2x1 2
  AOI22x1 1
  OAI22x1 1
  HB1xp67 1
}
set spare_pool_cells {
  SDFHx1 4
  ICGx1 1
  HB1xp67 5
  INVx1 12
  BUFx2 8
  NAND2x1 12
  NOR2x1 12
  AOI22x1 8
  OAI22x1 8
  AO22x1 6
  OA22x2 5
  XOR2x1 4
}

# POOL AREAS
# Each pool sits at the centroid of the named cells of one control area.
set spare_pool_areas {
  cfg {u_cfg.u_slave* u_cfg.u_update*}
  cache {u_cache.u_tags* u_cache.u_fill*}
  walker {u_walker*}
  setup {u_setup.s16_count* u_setup.s16_rounded_log* u_setup.s17_count* u_setup.s17_level*
    u_setup.s18_count* u_setup.s18_level*}
}

# Legal site nearest to a point for a cell of the given width, as
# {x y orient}. Rows are {y x_min x_max site_width site_count orient}.
proc spare_site {rows x y width} {
  set best ""
  set best_cost ""
  foreach row $rows {
    lassign $row row_y row_left row_right
    set cost [expr {abs($row_y - $y) + max(0, $row_left - $x, $x + $width - $row_right)}]
    if {$best eq "" || $cost < $best_cost} {
      set best $row
      set best_cost $cost
    }
  }
  lassign $best row_y row_left row_right site_width site_count orient
  set sites [expr {int(ceil(double($width) / $site_width))}]
  set index [expr {round(double($x - $row_left) / $site_width)}]
  set index [expr {max(0, min($index, $site_count - $sites))}]
  list [expr {$row_left + $index * $site_width}] $row_y $orient
}

# One group of spare cells around a point, inside the bounds of the rows
# ({left bottom right top}). Its inputs are tied low by tie cells of the
# group, each with at most fanout loads and placed among them. The cells are
# spread over twice their own area, so that detailed placement moves few of
# the design's cells.
proc spare_group {block rows bounds group kinds x y fanout} {
  set db [ord::get_db]
  set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
  set inputs {}
  foreach {kind count} $kinds {
    set master [$db findMaster ${kind}_ASAP7_75t_L]
    if {$master eq "NULL"} {
      utl::error FLW 110 "no master ${kind}_ASAP7_75t_L"
    }
    for {set index 0} {$index < $count} {incr index} {
      set name spare_${group}_[string tolower $kind]_$index
      set inst [odb::dbInst_create $block $master $name]
      if {$inst eq "NULL"} {
        utl::error FLW 115 "can't create $name: the design has spare cells already"
      }
      foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
          lappend inputs [list $inst [$inst findITerm [$mterm getName]]]
        }
      }
    }
  }

  # TIE CELLS
  set tie_count [expr {([llength $inputs] + $fanout - 1) / $fanout}]
  set order {}
  set nets {}
  set previous -1
  set number 0
  foreach input $inputs {
    lassign $input inst iterm
    set tie_index [expr {$number * $tie_count / [llength $inputs]}]
    incr number
    if {$tie_index != $previous} {
      set tie [odb::dbInst_create $block $tie_master spare_${group}_tielox1_$tie_index]
      set net [odb::dbNet_create $block spare_${group}_low_$tie_index]
      [$tie findITerm L] connect $net
      lappend nets $net
      lappend order $tie
      set previous $tie_index
    }
    $iterm connect $net
    if {[lsearch -exact $order $inst] < 0} {
      lappend order $inst
    }
  }

  # PLACEMENT
  set total 0
  foreach inst $order {
    incr total [[$inst getMaster] getWidth]
  }
  set row_height [[[lindex $order 0] getMaster] getHeight]
  lassign $bounds rows_left rows_bottom rows_right rows_top
  set row_count [expr {max(1, round(sqrt(2.0 * $total / $row_height)))}]
  set row_count [expr {max(1, min($row_count, int(($rows_top - $rows_bottom) / $row_height)))}]
  set span [expr {2.0 * $total / $row_count}]
  set height [expr {$row_count * $row_height}]
  set left [expr {max($rows_left, min($x - $span / 2, $rows_right - $span))}]
  set cursor $left
  set line_y [expr {max($rows_bottom, min($y - $height / 2, $rows_top - $height))}]
  foreach inst $order {
    set width [[$inst getMaster] getWidth]
    if {$cursor + $width > $left + $span && $cursor > $left} {
      set cursor $left
      set line_y [expr {$line_y + $row_height}]
    }
    lassign [spare_site $rows $cursor $line_y $width] site_x site_y orient
    $inst setOrient $orient
    $inst setLocation $site_x $site_y
    $inst setPlacementStatus PLACED
    set cursor [expr {$cursor + 2 * $width}]
  }

  # DONT TOUCH
  # Only once connected, since a dont_touch cell's pins can't be connected.
  # A dont_touch flop stops the tree builder (ODB-0370), and the clock gate
  # is left free as well.
  foreach inst $order {
    if {![regexp {^(SDFH|ICG)} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net $nets {
    $net setDoNotTouch 1
  }
  return $order
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# ROWS
# The grid covers the rows under the bank row. Rows above it, a strip under
# the north edge, get a line of groups of their own.
set bank_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend bank_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set bank_top ""
if {[llength $bank_boxes]} {
  set bank_top [tcl::mathfunc::max {*}[lmap box $bank_boxes {lindex $box 3}]]
}
set rows {}
set strip_rows {}
set edges {}
set strip_edges {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set entry [list [$box yMin] [$box xMin] [$box xMax] [$row getSpacing] [$row getSiteCount] [$row getOrient]]
  if {$bank_top ne "" && [$box yMin] >= $bank_top} {
    lappend strip_rows $entry
    foreach edge {xMin yMin xMax yMax} {
      dict lappend strip_edges $edge [$box $edge]
    }
    continue
  }
  lappend rows $entry
  foreach edge {xMin yMin xMax yMax} {
    dict lappend edges $edge [$box $edge]
  }
}
if {![llength $rows]} {
  utl::error FLW 111 "no placement rows"
}
set rows_left [tcl::mathfunc::min {*}[dict get $edges xMin]]
set rows_bottom [tcl::mathfunc::min {*}[dict get $edges yMin]]
set rows_right [tcl::mathfunc::max {*}[dict get $edges xMax]]
set rows_top [tcl::mathfunc::max {*}[dict get $edges yMax]]
set bounds [list $rows_left $rows_bottom $rows_right $rows_top]

# GRID GROUPS
# About 20 um apart in both directions, centered in their cells of the grid,
# so that no row position is further than about 14 um from a group.
set pitch [expr {20.0 * $dbu}]
set columns [expr {max(1, round(($rows_right - $rows_left) / $pitch))}]
set lines [expr {max(1, round(($rows_top - $rows_bottom) / $pitch))}]
set step_x [expr {double($rows_right - $rows_left) / $columns}]
set step_y [expr {double($rows_top - $rows_bottom) / $lines}]
# A tie cell drives at most 16 inputs. Repair would give each input a tie
# cell of its own, which the dont_touch nets prevent.
set fanout 16
# A grid point over a bank gets no group, since the nearest rows lie at the
# bank's edge, where the groups around it reach already. Only a core whose
# rows pass beside the bank row has such points.
set spare_groups {}
for {set column 0} {$column < $columns} {incr column} {
  for {set line 0} {$line < $lines} {incr line} {
    set x [expr {$rows_left + ($column + 0.5) * $step_x}]
    set y [expr {$rows_bottom + ($line + 0.5) * $step_y}]
    set over_bank 0
    foreach box $bank_boxes {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { set over_bank 1 }
    }
    if {$over_bank} continue
    set group grid_${column}_$line
    dict set spare_groups $group [spare_group $block $rows $bounds $group $spare_grid_cells $x $y $fanout]
  }
}

# The strip's line, one group at each column of the grid, named as the
# grid's next line.
if {[llength $strip_rows]} {
  set strip_bounds [list [tcl::mathfunc::min {*}[dict get $strip_edges xMin]] \
    [tcl::mathfunc::min {*}[dict get $strip_edges yMin]] [tcl::mathfunc::max {*}[dict get $strip_edges xMax]] \
    [tcl::mathfunc::max {*}[dict get $strip_edges yMax]]]
  set y [expr {([lindex $strip_bounds 1] + [lindex $strip_bounds 3]) / 2.0}]
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$rows_left + ($column + 0.5) * $step_x}]
    set group grid_${column}_$lines
    dict set spare_groups $group [spare_group $block $strip_rows $strip_bounds $group $spare_grid_cells $x $y $fanout]
  }
}

# POOLS
foreach {area patterns} $spare_pool_areas {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
        break
      }
    }
  }
  if {!$count} {
    utl::error FLW 112 "no cells match the $area pool's area ($patterns)"
  }
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  utl::info FLW 113 [format "spare pool %s: centroid of %d cells at %.1f %.1f um" \
    $area $count [expr {$x / $dbu}] [expr {$y / $dbu}]]
  dict set spare_groups pool_$area [spare_group $block $rows $bounds pool_$area $spare_pool_cells $x $y $fanout]
}

# SUMMARY
set kinds {}
set total_cells 0
set total_area 0.0
foreach {group cells} $spare_groups {
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    dict incr kinds [regsub {_ASAP7_75t_L$} [$master getName] {}]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  incr total_cells [llength $cells]
  set total_area [expr {$total_area + $area}]
  if {[string match pool_* $group]} {
    puts [format "spare %-12s %4d cells %6.2f um2" $group [llength $cells] $area]
  }
}
puts [format "spare grid: %d groups of %d cells, %d x %d at %.1f x %.1f um" \
  [dict size [dict filter $spare_groups key grid_*]] [llength [dict get $spare_groups grid_0_0]] $columns $lines \
  [expr {$step_x / $dbu}] [expr {$step_y / $dbu}]]
if {[llength $strip_rows]} {
  puts "spare grid: the line of $columns groups at the grid's line $lines stands in the strip above the bank row"
}
foreach kind [lsort [dict keys $kinds]] {
  puts [format "spare %-12s %4d" $kind [dict get $kinds $kind]]
}
utl::info FLW 114 [format "spare cells: %d in %d groups, %.1f um2" \
  $total_cells [dict size $spare_groups] $total_area]
