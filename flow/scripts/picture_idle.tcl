# IDLE ECO PICTURE
set platform $::env(FLOW_HOME)/platforms/asap7
foreach lef [list asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
             asap7sc7p5t_28_SL_1x_220121a.lef $::env(BANK_MASTER).lef] {
  read_lef $platform/lef/$lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# USED SPARES AND THEIR NETS
# The flop in red, the gates in yellow, and every signal net of a used spare
# in magenta.
set file [open $::env(USED_SPARES)]
set names {}
foreach line [split [read $file] "\n"] {
  set line [string trim [lindex [split $line #] 0]]
  if {$line ne ""} { lappend names [lindex $line 0] }
}
close $file
set nets [dict create]
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no used spare $name in $::env(PICTURE_DEF)"
  }
  gui::highlight_inst $name [expr {[[$inst getMaster] isSequential] ? 4 : 1}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set nets [$net getName] 1
    }
  }
}
foreach name [dict keys $nets] {
  gui::highlight_net $name 3
}
puts "picture: [llength $names] used spares and [dict size $nets] nets marked"

set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.3}]
set font 12
set pitch [expr {1.7 * $font * $resolution}]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($micron)}]
set height [expr {[$die yMax] / double($micron)}]
set x [expr {$width + $font * $resolution}]
set y [expr {$height - $pitch}]
add_label -position [list $x $y] -anchor "left center" -color #ff0000 -size $font "status_idle_q (spare flop)"
set y [expr {$y - $pitch}]
add_label -position [list $x $y] -anchor "left center" -color #ffff00 -size $font "spare gates in use"
set y [expr {$y - $pitch}]
add_label -position [list $x $y] -anchor "left center" -color #ff00ff -size $font "nets of the change"

set margin [expr {2 * $resolution}]
set legend_width [expr {24 * $font * $resolution}]
file delete $::env(PICTURE)
save_image -area [list -$margin -$margin [expr {$width + $legend_width}] [expr {$height + $margin}]] -resolution $resolution \
  -display_option {Layers/* false} -display_option {Instances/Physical/* false} \
  -display_option {Misc/Instances/Names false} $::env(PICTURE)
if {![file exists $::env(PICTURE)]} {
  error "no picture written to $::env(PICTURE)"
}
