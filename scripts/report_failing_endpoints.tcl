# LAYOUT AND CORNER
# Every endpoint that misses setup at one corner and mode, grouped by the
# unit and path group of its worst path, with the threshold voltage of the
# cells on those paths. The layout comes as a DEF with its SPEF, and the
# constraints' grade comes from SPEED_GRADE.
set platform $::env(FLOW_HOME)/platforms/asap7
foreach lef [list asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
             asap7sc7p5t_28_SL_1x_220121a.lef $::env(BANK_MASTER).lef] {
  read_lef $platform/lef/$lef
}
set corner $::env(CORNER)
define_corners $corner
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_${corner}_nldm_*.lib*]] {
  read_liberty -corner $corner $lib
}
read_liberty -corner $corner $platform/lib/NLDM/$::env(BANK_MASTER).lib
read_def $::env(LAYOUT_DEF)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

# FAILING ENDPOINTS
# The unit is the first level of the instance name (u_walker, u_setup and so
# on); clock and repair buffers at the top level count as "top".
proc unit_of {name} {
  if {[regexp {^(u_[a-z_]+)[./]} $name -> unit]} { return $unit }
  return top
}

proc vt_of {master} {
  if {[string match *_ASAP7_75t_SL $master]} { return SLVT }
  if {[string match *_ASAP7_75t_L $master]} { return LVT }
  if {[string match *_ASAP7_75t_R $master]} { return RVT }
  return other
}

# SLACK_MAX lists near misses too.
set slack_max [expr {[info exists ::env(SLACK_MAX)] ? $::env(SLACK_MAX) : 0}]
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $slack_max -sort_by_slack]
set groups {}
foreach path $paths {
  set slack [get_property $path slack]
  set end [get_full_name [get_property $path endpoint]]
  set start [get_full_name [get_property $path startpoint]]
  set group [get_property [get_property $path endpoint_clock] full_name]
  set key [list [unit_of $start] [unit_of $end] $group]
  dict lappend groups $key [list $slack $start $end]
  set seen {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port]} continue
    set cell [get_cells -of_objects $pin]
    if {$cell eq "" || [dict exists $seen [get_full_name $cell]]} continue
    dict set seen [get_full_name $cell] 1
    set master [get_property [get_lib_cells -of_objects $cell] name]
    dict incr vt_count [list {*}$key [vt_of $master]]
  }
}

set report [open $::env(REPORT) w]
puts $report [format "%d endpoints below %.1f ps of setup slack in mode %s at %s, grade %s" \
  [llength $paths] $slack_max $::env(MODE) $corner $::env(SPEED_GRADE)]
puts $report ""
puts $report [format "%-12s %-12s %-9s %9s %11s %11s %6s %6s %6s" \
  start_unit end_unit group endpoints worst_ps total_ps cells slvt_% lvt_%]
foreach key [lsort [dict keys $groups]] {
  set items [dict get $groups $key]
  set worst [tcl::mathfunc::min {*}[lmap item $items {lindex $item 0}]]
  set total [tcl::mathop::+ {*}[lmap item $items {lindex $item 0}]]
  set slvt 0
  set lvt 0
  set cells 0
  foreach vt {SLVT LVT RVT other} {
    set count [expr {[dict exists $vt_count [list {*}$key $vt]] ? [dict get $vt_count [list {*}$key $vt]] : 0}]
    incr cells $count
    if {$vt eq "SLVT"} { set slvt $count }
    if {$vt eq "LVT"} { set lvt $count }
  }
  puts $report [format "%-12s %-12s %-9s %9d %11.1f %11.1f %6d %6.1f %6.1f" \
    {*}$key [llength $items] $worst $total $cells \
    [expr {$cells ? 100.0 * $slvt / $cells : 0}] [expr {$cells ? 100.0 * $lvt / $cells : 0}]]
}

# REGISTERS
# Endpoints by register name, bit indexes and the synthesis tag taken off.
set registers {}
dict for {key items} $groups {
  foreach item $items {
    regsub {\[[0-9]+\](\$_[A-Z0-9_]+)?/[A-Z]+$} [lindex $item 2] {} register
    regsub {\$_[A-Z0-9_]+/[A-Z]+$} $register {} register
    dict lappend registers $register [lindex $item 0]
  }
}
puts $report ""
puts $report [format "%-60s %9s %9s" register endpoints worst_ps]
foreach register [lsort [dict keys $registers]] {
  set slacks [dict get $registers $register]
  puts $report [format "%-60s %9d %9.1f" $register [llength $slacks] [tcl::mathfunc::min {*}$slacks]]
}

# WORST PATHS
puts $report ""
puts $report "Worst endpoint of each group:"
foreach key [lsort [dict keys $groups]] {
  set item [lindex [lsort -real -index 0 [dict get $groups $key]] 0]
  puts $report [format "  %8.1f ps  %s -> %s" {*}$item]
}
close $report
puts "report_failing_endpoints: [llength $paths] endpoints, report $::env(REPORT)"
