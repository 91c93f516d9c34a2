# ABSTRACT
# Every layer that the block uses is blocked over the whole die, so the top
# routes no wire across the block.
read_db $::env(FINAL_DB)
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)

# SUPPLY COLUMNS ON M9
# The block's M9 holds its supply straps alone, and these are its supply
# pins. The M9 obstruction leaves their columns open over the whole height,
# widened by the spacing that a strap of their width needs, so that the
# top's own M9 straps at the same places run across the block and join them.
# M1 to M8 stay blocked over the whole block.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set m9 [[ord::get_db_tech] findLayer M9]
set height [[$block getDieArea] dy]
set columns {}
set open_columns {}
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no supply pin $name"
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M9"} {
        error "supply pin $name has a shape on [[$box getTechLayer] getName]"
      }
      lappend columns [list [$box xMin] [$box xMax]]
      set spacing [$m9 getSpacing [$box dx] $height]
      lappend open_columns [list [expr {[$box xMin] - $spacing}] [expr {[$box xMax] + $spacing}]]
    }
  }
}
set open_columns [lsort -integer -index 0 $open_columns]

proc in_column {x1 x2} {
  global columns
  foreach column $columns {
    if {$x1 >= [lindex $column 0] && $x2 <= [lindex $column 1]} {
      return 1
    }
  }
  return 0
}

foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9" && ![in_column [$box xMin] [$box xMax]]} {
        error "[$net getName] has M9 metal outside the supply pins at x [$box xMin]"
      }
    }
  }
}

set die [$block getDieArea]
set open [$die xMin]
set rectangles {}
foreach column $open_columns {
  lassign $column x1 x2
  if {$x1 > $open} {
    lappend rectangles [list $open $x1]
  }
  set open [expr {max($open, $x2)}]
}
if {$open < [$die xMax]} {
  lappend rectangles [list $open [$die xMax]]
}

set file [open $::env(VIEW_LEF)]
set lef [split [read -nonewline $file] \n]
close $file
set whole [format "     RECT  0 0 %s %s ;" [expr {[$die xMax] / double($micron)}] [expr {[$die yMax] / double($micron)}]]
set at [lsearch -exact $lef "    LAYER M9 ;"]
if {$at < 0 || [regsub -all {\s+} [lindex $lef $at+1] " "] ne [regsub -all {\s+} $whole " "]} {
  error "the abstract has no whole-block M9 obstruction to open"
}
set replaced [lmap span $rectangles {
  format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {[lindex $span 0] / double($micron)}] \
    [expr {[$die yMin] / double($micron)}] [expr {[lindex $span 1] / double($micron)}] [expr {[$die yMax] / double($micron)}]
}]
set lef [lreplace $lef $at+1 $at+1 {*}$replaced]
set file [open $::env(VIEW_LEF) w]
puts $file [join $lef \n]
close $file
