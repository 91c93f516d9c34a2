set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
set work [file dirname $::env(REPORT)]
file delete $::env(REPORT)

proc fail {message} {
  set report [open $::env(REPORT) w]
  puts $report "FAIL  $message"
  close $report
  puts "power: FAIL, $message"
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
