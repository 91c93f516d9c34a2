# PIN PLACEMENT
# Pins are placed by interface and edge from the placed bank row. West and
# east pins use M4 and M6, north and south pins M5 and M7, alternating bit by
# bit within a group.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]

# Ports that match each pattern in turn, each group in bit order.
proc ports_in_order {patterns} {
  set block [ord::get_db_block]
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} { lappend group [$bterm getName] }
    }
    if {![llength $group]} {
      utl::error FLW 30 "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

# Origin and pitch of a layer's tracks across the given direction.
proc track_pattern {layer_name axis} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer_name]]
  set lines [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set dbu [$block getDbUnitsPerMicron]
  list [expr {[lindex $lines 0] / double($dbu)}] \
       [expr {([lindex $lines 1] - [lindex $lines 0]) / double($dbu)}]
}

proc snap_to_track {layer_name axis position} {
  lassign [track_pattern $layer_name $axis] origin pitch
  expr {$origin + round(($position - $origin) / $pitch) * $pitch}
}

# Places ports from start towards stop, evenly, alternating the two layers.
# Edge is west, east, north or south.
proc place_row {ports edge layers start stop} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set count [llength $ports]
  set step [expr {$count > 1 ? ($stop - $start) / double($count - 1) : 0}]
  set axis [expr {$edge in {west east} ? "y" : "x"}]
  set index 0
  foreach port $ports {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set along [snap_to_track $layer $axis [expr {$start + $index * $step}]]
    switch $edge {
      west  { set location [list [expr {[$die xMin] / double($dbu)}] $along] }
      east  { set location [list [expr {[$die xMax] / double($dbu)}] $along] }
      north { set location [list $along [expr {[$die yMax] / double($dbu)}]] }
      south { set location [list $along [expr {[$die yMin] / double($dbu)}]] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# BANK ROW
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(BANK_MASTER)} { lappend banks $inst }
}
set row_bottom $die_top
foreach inst $banks {
  set row_bottom [expr {min($row_bottom, [[$inst getBBox] yMin] / double($dbu))}]
}

# WEST: FOOTPRINT REQUEST, THEN RESULT
# Request pins start just below the bank row, whose M4 blockage they would
# meet beside it, and run down the edge; result pins follow below them.
set request_ports [ports_in_order {req_valid req_ready req_dir_x* req_dir_y* req_dir_z* \
  req_ddx_x* req_ddx_y* req_ddx_z* req_ddy_x* req_ddy_y* req_ddy_z*}]
set result_ports [ports_in_order {res_valid res_ready res_rgba*}]
set west_top [expr {$row_bottom - 2.0}]
set west_bottom [expr {$core_bottom + 2.0}]
set west_step [expr {($west_top - $west_bottom) / ([llength $request_ports] + [llength $result_ports])}]
set request_end [expr {$west_top - ([llength $request_ports] - 1) * $west_step}]
place_row $request_ports west {M4 M6} $west_top $request_end
place_row $result_ports west {M4 M6} [expr {$request_end - $west_step}] $west_bottom

# NORTH: FILL DATA ABOVE ITS PAIR, FILL REQUEST AT THE MIDDLE
# Word k of a beat feeds pair k, which holds the left bank {k[1],0,k[0]}.
# The pair's span is taken from that bank and its partner.
set pair_spans {}
foreach inst $banks {
  regexp {g_bank\\?\[([0-7])\\?\]} [$inst getName] -> bank
  set pair [expr {(($bank >> 2) << 1) | ($bank & 1)}]
  set box [$inst getBBox]
  set left [expr {[$box xMin] / double($dbu)}]
  set right [expr {[$box xMax] / double($dbu)}]
  if {[dict exists $pair_spans $pair]} {
    lassign [dict get $pair_spans $pair] span_left span_right
    set left [expr {min($left, $span_left)}]
    set right [expr {max($right, $span_right)}]
  }
  dict set pair_spans $pair [list $left $right]
}

set fill_request_ports [ports_in_order {fill_req_valid fill_req_ready fill_req_addr* \
  fill_data_valid fill_data_ready}]
set middle [expr {($die_left + $die_right) / 2.0}]
set request_half [expr {[llength $fill_request_ports] * 0.192}]
place_row $fill_request_ports north {M5 M7} \
  [expr {$middle - $request_half}] [expr {$middle + $request_half}]

set beat_ports [ports_in_order {fill_data_beat*}]

# Two pairs in one column (the two-row fallback) share their span by halves.
for {set pair 0} {$pair < 4} {incr pair} {
  lassign [dict get $pair_spans $pair] left right
  set sharing [lsort -integer [dict keys [dict filter $pair_spans value [list $left $right]]]]
  set share [expr {($right - $left) / [llength $sharing]}]
  set left [expr {$left + [lsearch $sharing $pair] * $share}]
  set right [expr {$left + $share}]
  # Keep clear of the fill request group at the middle of the edge.
  if {$left < $middle + $request_half + 1.0 && $right > $middle - $request_half - 1.0} {
    if {$left + $right < 2 * $middle} {
      set right [expr {min($right, $middle - $request_half - 1.0)}]
    } else {
      set left [expr {max($left, $middle + $request_half + 1.0)}]
    }
  }
  set margin [expr {0.05 * ($right - $left)}]
  set word [lrange $beat_ports [expr {64 * $pair}] [expr {64 * $pair + 63}]]
  place_row $word north {M5 M7} [expr {$left + $margin}] [expr {$right - $margin}]
}

# SOUTH: SCAN WEST OF THE CLOCKS, AXI4-LITE EAST OF THEM
# The clocks stand at the middle of the edge on M7 for the trunk.
place_pin -pin_name clk_core -layer M7 -force_to_die_boundary \
  -location [list [snap_to_track M7 x [expr {$middle - 0.64}]] $die_bottom]
place_pin -pin_name clk_cfg -layer M7 -force_to_die_boundary \
  -location [list [snap_to_track M7 x [expr {$middle + 0.64}]] $die_bottom]
place_row {rst_core_n} south {M5} [expr {$middle - 2.0}] [expr {$middle - 2.0}]
place_row {rst_cfg_n} south {M5} [expr {$middle + 2.0}] [expr {$middle + 2.0}]

set scan_ports [ports_in_order {scan_en scan_mode scan_in* scan_out*}]
place_row $scan_ports south {M5 M7} [expr {$middle - 4.0 - [llength $scan_ports] * 0.5}] [expr {$middle - 4.0}]

set axi_ports [ports_in_order {axi_aw* axi_w* axi_b* axi_ar* axi_r*}]
place_row $axi_ports south {M5 M7} [expr {$middle + 4.0}] [expr {$middle + 4.0 + [llength $axi_ports] * 0.384}]
