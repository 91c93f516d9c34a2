# ECO LAYOUT PICTURE
set platform $::env(FLOW_HOME)/platforms/asap7
foreach lef [list asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
             asap7sc7p5t_28_SL_1x_220121a.lef $::env(BANK_MASTER).lef] {
  read_lef $platform/lef/$lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# ADDED CELLS
# Flops in red, logic and hold cells in yellow; their places are labelled
# by unit.
set file [open $::env(ECO_ADDED)]
set names [split [string trim [read $file]] "\n"]
close $file
set count 0
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no added cell $name in $::env(PICTURE_DEF)"
  }
  if {[[$inst getMaster] isSequential]} {
    gui::highlight_inst $name 4
  } else {
    gui::highlight_inst $name 1
  }
  incr count
}
puts "picture: $count added cells marked"

set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.3}]
set font 12
set pitch [expr {1.7 * $font * $resolution}]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($micron)}]
set height [expr {[$die yMax] / double($micron)}]
set x [expr {$width + $font * $resolution}]
set y [expr {$height - $pitch}]
add_label -position [list $x $y] -anchor "left center" -color #ff0000 -size $font "new flops"
set y [expr {$y - $pitch}]
add_label -position [list $x $y] -anchor "left center" -color #ffff00 -size $font "new logic and hold cells"

set margin [expr {2 * $resolution}]
set legend_width [expr {18 * $font * $resolution}]
file delete $::env(PICTURE)
save_image -area [list -$margin -$margin [expr {$width + $legend_width}] [expr {$height + $margin}]] -resolution $resolution \
  -display_option {Layers/* false} -display_option {Instances/Physical/* false} \
  -display_option {Misc/Instances/Names false} $::env(PICTURE)
if {![file exists $::env(PICTURE)]} {
  error "no picture written to $::env(PICTURE)"
}
