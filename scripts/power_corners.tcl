package require json

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
set work [file dirname $::env(REPORT)]
file delete $::env(REPORT)

proc fail {message} {
  set report [open $::env(REPORT) w]
  puts $report "FAIL  $message"
  close $report
  puts "power_corners: FAIL, $message"
  exit 1
}

# LIBRARIES
foreach lef [list asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
             asap7sc7p5t_28_SL_1x_220121a.lef $::env(BANK_MASTER).lef] {
  read_lef $platform/lef/$lef
}
set libraries [lsort [glob -nocomplain \
  $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,SLVT}_${corner}_nldm_*.lib*]]
if {[llength $libraries] != 10} {
  fail "found [llength $libraries] of the 10 LVT and SLVT libraries at corner $corner"
}
foreach lib $libraries {
  read_liberty $lib
}

# The bank's read data is timed as a clock-to-output arc, through which the
# power engine carries no activity, so the simulated read data would be
# dropped and its loads counted at zero. A run-time copy of the bank's view
# leaves that arc out, so that the read data pins start the propagation with
# their simulated activity. Their slew is then taken as zero, where the
# view gives about 10 ps at these loads.
set source [open $platform/lib/NLDM/$::env(BANK_MASTER).lib]
set bank_view [read $source]
close $source
set arc [string first "timing()" $bank_view [string first "bus(rd_out)" $bank_view]]
if {$arc < 0} {
  fail "the bank's Liberty view has no read data arc"
}
set depth 0
for {set end [string first "\{" $bank_view $arc]} {$end < [string length $bank_view]} {incr end} {
  set character [string index $bank_view $end]
  if {$character eq "\{"} { incr depth }
  if {$character eq "\}" && [incr depth -1] == 0} break
}
set bank_view [string replace $bank_view $arc $end]
if {[string first "rising_edge" $bank_view] >= 0} {
  fail "the bank's Liberty view has a second clock-to-output arc"
}
set copy [open $work/$::env(BANK_MASTER)_$corner.lib w]
puts -nonewline $copy $bank_view
close $copy
read_liberty $work/$::env(BANK_MASTER)_$corner.lib

# LAYOUT AND CONSTRAINTS
read_def $::env(LAYOUT_DEF)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

# BANKS
set banks [get_cells -filter "ref_name == $::env(BANK_MASTER)"]
if {[llength $banks] != 8} {
  fail "found [llength $banks] banks, not 8"
}

# ACTIVITY
read_vcd -scope $::env(VCD_SCOPE) $::env(VCD)
report_power -digits 6 -format json > $work/power_$corner.json
set source [open $work/power_$corner.json]
set groups [json::json2dict [read $source]]
close $source

# Every driver must take its activity from the simulation, and every load
# its driver's. The clock trunk above the gates keeps the clock's own
# activity, which is what the simulation gives there.
set origins [dict create]
set missed {}
foreach pin [get_pins -hierarchical *] {
  set origin [lindex [get_property $pin activity] 2]
  dict incr origins $origin
  if {$origin ni {vcd propagated clock constant} && [llength $missed] < 10} {
    lappend missed "[get_full_name $pin] ($origin)"
  }
}

# TOTALS
# The banks are the only macros, so the cells are the total less the Macro
# group. Each bank then counts at BANK_MW in place of its Liberty power.
set bank_mw $::env(BANK_MW)
set instances $::env(INSTANCES)

proc milliwatts {groups group field} {
  return [expr {1e3 * [dict get $groups $group $field]}]
}
foreach field {internal switching leakage total} {
  set cells($field) [expr {[milliwatts $groups Total $field] - [milliwatts $groups Macro $field]}]
}
set banks_liberty [milliwatts $groups Macro total]
set banks_counted [expr {[llength $banks] * $bank_mw}]
set total [expr {$cells(total) + $banks_counted}]

# REPORT
set report [open $::env(REPORT) w]
set verdict [expr {[llength $missed] ? "FAIL" : "PASS"}]
puts $report [format "%-6s %11.3f %12.3f %10.3f %11.3f %15.3f %12.3f %9.3f" $corner \
  $cells(internal) $cells(switching) $cells(leakage) $cells(total) $banks_liberty $total \
  [expr {$total * $instances / 1e3}]]
puts $report ""
puts $report "$verdict  $corner: activity of $::env(VCD) under $::env(VCD_SCOPE)"
puts $report "      pins by activity origin: $origins"
foreach pin $missed {
  puts $report "      no simulated activity: $pin"
}
puts $report "      layout $::env(LAYOUT_DEF)"
puts $report "      parasitics $::env(SPEF)"
puts $report "      libraries [lmap lib $libraries {file tail $lib}]"
puts $report [format "      banks: %d at %.3f mW by Liberty, counted at %.1f mW each" \
  [llength $banks] $banks_liberty $bank_mw]
foreach group {Sequential Combinational Clock Macro} {
  puts $report [format "      %-13s internal %8.3f  switching %8.3f  leakage %8.4f  total %8.3f mW" $group \
    [milliwatts $groups $group internal] [milliwatts $groups $group switching] \
    [milliwatts $groups $group leakage] [milliwatts $groups $group total]]
}
close $report
puts [format "power_corners: %s %s, %.3f mW with the banks at %.1f mW each" $verdict $corner $total $bank_mw]
exit [expr {$verdict ne "PASS"}]
