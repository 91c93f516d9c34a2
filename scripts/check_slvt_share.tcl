# SLVT SHARE
# Share of SLVT cells among the layout's standard cells, taps, fill and
# decap cells aside. Limit 25%.
set limit 25.0
set platform $::env(FLOW_HOME)/platforms/asap7
foreach lef [list asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
             asap7sc7p5t_28_SL_1x_220121a.lef $::env(BANK_MASTER).lef] {
  read_lef $platform/lef/$lef
}
read_def $::env(LAYOUT_DEF)
set report [open $::env(REPORT) w]

set counts {}
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* [$master getType]]} continue
  if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
  if {![regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> threshold]} {
    puts $report "FAIL  [$inst getName] ([$master getName]) has no threshold in its name"
    close $report
    exit 1
  }
  dict incr counts $threshold
  incr total
}
if {!$total} {
  puts $report "FAIL  no standard cells in $::env(LAYOUT_DEF)"
  close $report
  exit 1
}

foreach threshold [lsort [dict keys $counts]] {
  set line [format "%-4s %8d cells %6.2f%%" $threshold [dict get $counts $threshold] \
    [expr {100.0 * [dict get $counts $threshold] / $total}]]
  puts $report $line
  puts $line
}
set slvt [expr {[dict exists $counts SL] ? [dict get $counts SL] : 0}]
set share [expr {100.0 * $slvt / $total}]
set verdict [expr {$share > $limit ? "FAIL" : "PASS"}]
puts $report [format "%s  SLVT %.2f%% of %d cells, limit %.0f%%" $verdict $share $total $limit]
close $report
puts [format "check_slvt_share: %s, SLVT %.2f%% of %d cells" $verdict $share $total]
exit [expr {$verdict eq "FAIL"}]
