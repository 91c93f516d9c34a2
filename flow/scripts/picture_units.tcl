# UNIT PLACEMENT PICTURE
set platform $::env(FLOW_HOME)/platforms/asap7
foreach lef [list asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
             asap7sc7p5t_28_SL_1x_220121a.lef $::env(BANK_MASTER).lef] {
  read_lef $platform/lef/$lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# Units by hierarchy path: legend text, highlight group and its color
set units {
  setup    {"setup"                 0 #00ff00 {u_setup.}}
  walker   {"walker and edge table" 1 #ffff00 {u_walker.}}
  tags     {"address and tags"      2 #00ffff {u_addr. u_cache.u_tags.}}
  fill     {"miss queue and fill"   4 #ff0000 {u_cache.u_miss_queue. u_cache.u_fill.}}
  crossbar {"crossbar"              3 #ff00ff {u_crossbar.}}
  filter   {"filter"                6 #a040a0 {u_filter.}}
  accum    {"accumulator"           7 #4848ff {u_accum.}}
  cfg      {"configuration"         5 #40a040 {u_cfg.}}
  banks    {"banks (numbered)"      {} #ffffff {u_cache.u_banks.}}
}

source [file join [file dirname [info script]] units.tcl]
set named [find_units $block [dict map {key entry} $units {lindex $entry 3}]]

# CELL COUNTS
set grey {hold 0 clock 0 tie 0 logic 0}
set logic {}
foreach name [array names class] {
  if {$class($name) eq "logic" && [info exists unit($name)]} {
    dict incr logic $unit($name)
  } elseif {[dict exists $grey $class($name)]} {
    dict incr grey $class($name)
  }
}
puts [format "%-24s %10s %10s" unit named connected]
dict for {key entry} $units {
  puts [format "%-24s %10d %10d" [lindex $entry 0] [dict get $named $key] \
    [expr {[dict exists $logic $key] ? [dict get $logic $key] : 0}]]
}
puts "grey: [dict get $grey hold] hold buffers, [dict get $grey clock] clock tree cells,\
  [dict get $grey tie] tie cells, [dict get $grey logic] cells without a unit"

# DRAWING
# The bank macros are left outlined, so their own logic stays grey too.
foreach name [array names unit] {
  set group [lindex [dict get $units $unit($name)] 1]
  if {$class($name) ne "hold" && $group ne ""} {
    gui::highlight_inst $name $group
  }
}

# Label sizes are in pixels, so the legend is laid out in pixels too.
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.3}]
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
dict for {key entry} $units {
  add_label -position [list $x $y] -anchor "left center" -color [lindex $entry 2] -size $font [lindex $entry 0]
  set y [expr {$y - $pitch}]
}
add_label -position [list $x $y] -anchor "left center" -color #a0a0a4 -size $font "clock tree, hold and other"
set y [expr {$y - 2 * $pitch}]
foreach line {"Registers and clock gates" "are found by name, and" "logic takes the unit of" "the register it feeds."} {
  add_label -position [list $x $y] -anchor "left center" -color #a0a0a4 -size $font $line
  set y [expr {$y - $pitch}]
}

# save_image only warns when it cannot write the file.
set margin [expr {2 * $resolution}]
set legend_width [expr {22 * $font * $resolution}]
file delete $::env(PICTURE)
save_image -area [list -$margin -$margin [expr {$width + $legend_width}] [expr {$height + $margin}]] -resolution $resolution \
  -display_option {Layers/* false} -display_option {Instances/Physical/* false} \
  -display_option {Misc/Instances/Names false} $::env(PICTURE)
if {![file exists $::env(PICTURE)]} {
  error "no picture written to $::env(PICTURE)"
}
