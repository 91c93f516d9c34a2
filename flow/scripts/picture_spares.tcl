# SPARE CELL PICTURE
set platform $::env(FLOW_HOME)/platforms/asap7
foreach lef [list asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
             asap7sc7p5t_28_SL_1x_220121a.lef $::env(BANK_MASTER).lef] {
  read_lef $platform/lef/$lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# SPARE CELLS
# Flops in red, grid groups' other cells in yellow, pools' in cyan.
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  if {[[$inst getMaster] isSequential]} {
    gui::highlight_inst $name 4
  } elseif {[string match spare_pool_* $name]} {
    gui::highlight_inst $name 2
  } else {
    gui::highlight_inst $name 1
  }
  incr count
}
if {!$count} {
  error "no spare cell in $::env(PICTURE_DEF)"
}
puts "picture: $count spare cells marked"

set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.3}]
set font 12
set pitch [expr {1.7 * $font * $resolution}]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($micron)}]
set height [expr {[$die yMax] / double($micron)}]
set x [expr {$width + $font * $resolution}]
set y [expr {$height - $pitch}]
foreach {color text} {#ff0000 "spare flops" #ffff00 "grid groups" #00ffff "pools"} {
  add_label -position [list $x $y] -anchor "left center" -color $color -size $font $text
  set y [expr {$y - $pitch}]
}

# save_image only warns when it cannot write the file.
set margin [expr {2 * $resolution}]
set legend_width [expr {14 * $font * $resolution}]
file delete $::env(PICTURE)
save_image -area [list -$margin -$margin [expr {$width + $legend_width}] [expr {$height + $margin}]] -resolution $resolution \
  -display_option {Layers/* false} -display_option {Instances/Physical/* false} \
  -display_option {Misc/Instances/Names false} $::env(PICTURE)
if {![file exists $::env(PICTURE)]} {
  error "no picture written to $::env(PICTURE)"
}
