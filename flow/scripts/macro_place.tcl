# TEXEL BANK PLACEMENT
# The eight banks stand along the north edge as four mirrored pairs. In each
# pair the left bank is mirrored (MY), so both banks face their pins into one
# shared channel. Pair k holds banks {k[1],0,k[0]} (left) and {k[1],1,k[0]}
# (right). The row is flush with the core edges, because a row piece under
# 14 um beside a macro gets no tap.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_right - $core_left}]

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(BANK_MASTER)} continue
  if {![regexp {g_bank\\?\[([0-7])\\?\]} [$inst getName] -> bank]} {
    utl::error FLW 20 "texel bank [$inst getName] has no bank index in its name"
  }
  dict set banks $bank $inst
}
if {[dict size $banks] != 8} {
  utl::error FLW 21 "found [dict size $banks] texel banks, expected 8"
}

set master [[dict get $banks 0] getMaster]
set bank_width [expr {[$master getWidth] / double($dbu)}]
set bank_height [expr {[$master getHeight] / double($dbu)}]
set least_channel 10.0

# Neighbouring pairs stand back to back with a gap between them. Abutting
# banks left their M1 to M4 obstructions a rounding apart, which broke the
# spacing rules along the whole shared edge. The gap takes no row, because
# it is narrower than the two halos.
set pair_gap 2.16

# The bank pins on M4 fall on M4 tracks (pitch 0.048 from the die origin)
# when the bank's origin is a multiple of 0.048. Mirrored in y (MX, R180),
# the first pin's centre lies 0.06 um below the bank's top edge, so the
# origin moves by the remainder of 0.072 um less the bank height.
proc on_m4_tracks {y {offset 0.0}} {
  expr {floor(($y - $offset) / 0.048 + 1e-6) * 0.048 + $offset}
}

# ORIENTATION
# As released, the left bank of a pair is MY and the right one R0, with the
# clock, address and enable pins at the top of the shared edge. Turned
# (BANK_ORIENTATION = turned), the pair is R180 beside MX, with those pins at
# the bottom, facing the rows below.
set left_orientation MY
set right_orientation R0
set track_offset 0.0
if {[info exists ::env(BANK_ORIENTATION)] && $::env(BANK_ORIENTATION) eq "turned"} {
  set left_orientation R180
  set right_orientation MX
  set track_offset [expr {0.072 - $bank_height - 0.048 * floor((0.072 - $bank_height) / 0.048)}]
}

# A strip of rows between the north edge and the bank row (BANK_STRIP, um).
set strip 0.0
if {[info exists ::env(BANK_STRIP)]} {
  set strip $::env(BANK_STRIP)
}

# One row of four pairs where it fits, else two rows of two pairs centred on
# the north edge. A level that sets its least channel (BANK_CHANNEL) has no
# second row, since two rows of its banks would not fit under the north
# edge: a core too narrow for one row stops the flow.
if {[info exists ::env(BANK_CHANNEL)]} {
  set least_channel $::env(BANK_CHANNEL)
}
if {$core_width >= 4 * (2 * $bank_width + $least_channel) + 3 * $pair_gap} {
  set pairs_per_row 4
  set pair_width [expr {($core_width - 3 * $pair_gap) / 4.0}]
  set row_left $core_left
} elseif {[info exists ::env(BANK_CHANNEL)]} {
  utl::error FLW 22 [format "one bank row needs a core of %.3f um, the core is %.3f um wide" \
    [expr {4 * (2 * $bank_width + $least_channel) + 3 * $pair_gap}] $core_width]
} else {
  set pairs_per_row 2
  set pair_width [expr {2 * $bank_width + $least_channel}]
  set row_left [expr {$core_left + ($core_width - 2 * $pair_width - $pair_gap) / 2.0}]
}
set channel [expr {$pair_width - 2 * $bank_width}]
puts "texel banks: $pairs_per_row pairs a row, channel [format %.3f $channel] um"

for {set pair 0} {$pair < 4} {incr pair} {
  set row [expr {$pair / $pairs_per_row}]
  set column [expr {$pair % $pairs_per_row}]
  set y [on_m4_tracks [expr {$core_top - $strip - ($row + 1) * $bank_height}] $track_offset]
  set pair_left [expr {$row_left + $column * ($pair_width + $pair_gap)}]
  set bank_high [expr {($pair >> 1) & 1}]
  set bank_low [expr {$pair & 1}]

  set left [dict get $banks [expr {$bank_high * 4 + $bank_low}]]
  set right [dict get $banks [expr {$bank_high * 4 + 2 + $bank_low}]]
  place_macro -macro_name [$left getName] -exact -orientation $left_orientation \
    -location [list [format %.3f $pair_left] [format %.3f $y]]
  place_macro -macro_name [$right getName] -exact -orientation $right_orientation \
    -location [list [format %.3f [expr {$pair_left + $pair_width - $bank_width}]] [format %.3f $y]]
}

foreach inst [dict values $banks] {
  $inst setPlacementStatus FIRM
}


# BAND UNDER THE ROW
# The half selects, the fill hold register and the crossbar gather under the
# channel mouths, where the pins' wires turn from the channels into the rows
# and the eight words run along the row to the crossbar. A soft blockage of
# BANK_BAND (height in um, density in %) under the row's halo keeps the
# placer's density there down, so that those wires find tracks.
if {[info exists ::env(BANK_BAND)]} {
  lassign $::env(BANK_BAND) band_height band_density
  set band_top [expr {round(($y - $::env(MACRO_ROWS_HALO_Y)) * $dbu)}]
  set band [odb::dbBlockage_create $block [$core xMin] [expr {$band_top - round($band_height * $dbu)}] \
    [$core xMax] $band_top]
  $band setMaxDensity $band_density
  $band setSoft
}
