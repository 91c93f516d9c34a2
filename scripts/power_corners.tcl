package require json

source [file join [file dirname [info script]] power_load.tcl]

# POWER BY GROUP
report_power -digits 6 -format json > $work/power_$corner.json
set source [open $work/power_$corner.json]
set groups [json::json2dict [read $source]]
close $source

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
