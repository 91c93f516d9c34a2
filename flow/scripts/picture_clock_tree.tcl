# CLOCK TREE PICTURE
set platform $::env(FLOW_HOME)/platforms/asap7
foreach lef [list asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
             asap7sc7p5t_28_SL_1x_220121a.lef $::env(BANK_MASTER).lef] {
  read_lef $platform/lef/$lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# Clocks by port: highlight group and color of the buffers, the clock gates
# and the sinks
set clocks {
  clk_core {2 #00ffff 1 #ffff00 5 #40a040}
  clk_cfg  {4 #ff0000 3 #ff00ff 6 #a040a0}
}

# TREE WALK
# A cell on a clock net that drives another clock net is part of the tree:
# a clock gate if it is sequential, else a buffer. Every other cell on the
# net is a sink. A net that a gate drives is drawn in the gate's color. Of
# the other nets only those that feed the tree itself are drawn, because the
# leaf nets would cover the sinks.
foreach {clock groups} $clocks {
  lassign $groups buffer_group buffer_color gate_group gate_color sink_group sink_color
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "no clock port $clock"
  }
  set nets [list [$port getNet]]
  set counts {buffers 0 gates 0 sinks 0}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set net [lindex $nets $index]
    set trunk 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
        if {[[$inst getMaster] isSequential]} {
          dict incr counts gates
          gui::highlight_inst [$inst getName] $gate_group
        } else {
          dict incr counts buffers
          gui::highlight_inst [$inst getName] $buffer_group
        }
        lappend nets [$output getNet]
        set trunk 1
      } else {
        dict incr counts sinks
        if {[[$inst getMaster] getType] ne "BLOCK"} {
          gui::highlight_inst [$inst getName] $sink_group
        }
      }
    }

    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] isSequential]} {
      gui::highlight_net [$net getName] $gate_group
    } elseif {$trunk} {
      gui::highlight_net [$net getName] $buffer_group
    }
  }
  puts "$clock: [llength $nets] nets, [dict get $counts buffers] buffers,\
    [dict get $counts gates] clock gates, [dict get $counts sinks] sinks"
  if {[dict get $counts sinks] == 0} {
    error "clock $clock reaches no register"
  }
  dict set legend $clock [list \
    $buffer_color "$clock tree, [dict get $counts buffers] buffers" \
    $gate_color "$clock, [dict get $counts gates] clock gates" \
    $sink_color "$clock, [dict get $counts sinks] sinks"]
}

# Label sizes are in pixels, so the legend is laid out in pixels too.
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.25}]
set micron [$block getDbUnitsPerMicron]
set font 12
set pitch [expr {1.7 * $font * $resolution}]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" && [regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
    add_label -position [list $x $y] -color white -size $font $bank
  }
}

# Legend right of the die
set die [$block getDieArea]
set width [expr {[$die xMax] / double($micron)}]
set height [expr {[$die yMax] / double($micron)}]
set x [expr {$width + $font * $resolution}]
set y [expr {$height - $pitch}]
foreach {color text} [concat {*}[dict values $legend] [list white "banks (numbered)"]] {
  add_label -position [list $x $y] -anchor "left center" -color $color -size $font $text
  set y [expr {$y - $pitch}]
}

# save_image only warns when it cannot write the file.
set margin [expr {2 * $resolution}]
set legend_width [expr {22 * $font * $resolution}]
file delete $::env(PICTURE)
save_image -area [list -$margin -$margin [expr {$width + $legend_width}] [expr {$height + $margin}]] -resolution $resolution \
  -display_option {Layers/* false} -display_option {Instances/Physical/* false} \
  -display_option {Instances/StdCells/* false} -display_option {Misc/Instances/Names false} $::env(PICTURE)
if {![file exists $::env(PICTURE)]} {
  error "no picture written to $::env(PICTURE)"
}
