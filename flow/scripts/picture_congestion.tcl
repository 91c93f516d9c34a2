# CONGESTION PICTURE
# The placement's routing demand as the viewer estimates it (RUDY), over the
# cells, from a DEF written at global routing or later.
set platform $::env(FLOW_HOME)/platforms/asap7
foreach lef [list asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
             asap7sc7p5t_28_SL_1x_220121a.lef $::env(BANK_MASTER).lef] {
  read_lef $platform/lef/$lef
}
read_def $::env(PICTURE_DEF)

gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
gui::set_heatmap RUDY ShowLegend 1
# save_image only warns when it cannot write the file.
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.25}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
set margin [expr {2 * $resolution}]
file delete $::env(PICTURE)
save_image -area [list -$margin -$margin [expr {$width + 40 * $resolution}] [expr {$height + $margin}]] \
  -resolution $resolution -display_option {Layers/* false} $::env(PICTURE)
if {![file exists $::env(PICTURE)]} {
  error "no picture written to $::env(PICTURE)"
}
