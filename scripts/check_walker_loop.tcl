# WALKER LOOP
# Worst setup path from a walker loop register back into one, at the slow
# corner with the derates of the functional constraints and extracted wires.
# It must meet with no exception; a missing register or path fails.
set platform $::env(FLOW_HOME)/platforms/asap7
foreach lef [list asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
             asap7sc7p5t_28_SL_1x_220121a.lef $::env(BANK_MASTER).lef] {
  read_lef $platform/lef/$lef
}
define_corners slow
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_SS_nldm_*.lib*]] {
  read_liberty -corner slow $lib
}
read_liberty -corner slow $platform/lib/NLDM/$::env(BANK_MASTER).lib
read_def $::env(LAYOUT_DEF)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef [file rootname $::env(REPORT)].spef
  read_spef [file rootname $::env(REPORT)].spef
}
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

# The loop state: the walker's walk_* registers, whatever the separator that
# synthesis left between the instance and the register name. Paths end at
# their data inputs, so that scan shift paths stay out.
set loop {}
set inputs {}
foreach cell [all_registers -cells] {
  if {![string match u_walker?walk_* [get_full_name $cell]]} continue
  lappend loop $cell
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] eq "D"} { lappend inputs $pin }
  }
}

set report [open $::env(REPORT) w]
if {![llength $loop]} {
  puts $report "FAIL  no register matches u_walker?walk_*"
  close $report
  puts "check_walker_loop: FAIL, no walker loop registers"
  exit 1
}
set paths [find_timing_paths -from $loop -to $inputs -path_delay max -group_path_count 1 -sort_by_slack]
if {![llength $paths]} {
  puts $report "FAIL  no timed path among [llength $loop] walker loop registers"
  close $report
  puts "check_walker_loop: FAIL, no timed path"
  exit 1
}
set slack [get_property [lindex $paths 0] slack]
with_output_to_variable text [list report_checks -from $loop -to $inputs -path_delay max -scene slow \
  -format full_clock_expanded -fields {slew capacitance fanout} -digits 1]
puts $report [format "%s  walker loop: %d registers, worst setup slack %.1f ps at SS" \
  [expr {$slack < 0 ? "FAIL" : "PASS"}] [llength $loop] $slack]
puts $report $text
close $report
puts [format "check_walker_loop: %s, slack %.1f ps" [expr {$slack < 0 ? "FAIL" : "PASS"}] $slack]
exit [expr {$slack < 0}]
