# TEXEL BANK REPORT
# The banks' clock pins and the paths into and out of the banks at the slow
# corner, on a saved stage (BANK_REPORT_STAGE, such as 4_cts), with wires
# estimated from the placement as the tree step estimates them.
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(BANK_REPORT_STAGE)
load_design $stage.odb $stage.sdc
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set report [open $::env(REPORTS_DIR)/${stage}_banks.rpt w]
set banks [get_cells -filter "ref_name == $::env(BANK_MASTER)"]

# CLOCK PINS
puts $report [format "%-44s %-6s %9s %10s %8s" pin orient slew_ps arrival_ps wire_um]
foreach bank $banks {
  set pin [get_pins -of_objects $bank -filter "is_clock"]
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  with_output_to_variable text [list report_arrival -scene slow -digits 1 $pin]
  set arrival ""
  regexp {\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $text -> arrival
  set iterm [sta::sta_to_db_pin $pin]
  set driver ""
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} { set driver $other }
  }
  set wire ""
  if {$driver ne ""} {
    lassign [$driver getAvgXY] found driver_x driver_y
    lassign [$iterm getAvgXY] found pin_x pin_y
    set wire [format %.1f [expr {(abs($driver_x - $pin_x) + abs($driver_y - $pin_y)) / 1000.0}]]
  }
  puts $report [format "%-44s %-6s %9.1f %10s %8s" [get_full_name $pin] \
    [[$iterm getInst] getOrient] $slew $arrival $wire]
}

# PATHS
# The worst setup path out of each bank's read data, and into its address,
# enable and write data pins.
foreach bank $banks {
  set name [get_full_name $bank]
  foreach {label pins} [list read [get_pins $name/rd_out*] \
                             address [get_pins "$name/addr_in* $name/ce_in $name/we_in"] \
                             write [get_pins $name/wd_in*]] {
    set option [expr {$label eq "read" ? "-from" : "-to"}]
    set path [lindex [find_timing_paths -path_delay max -corner slow $option $pins] 0]
    if {$path eq ""} {
      puts $report [format "%-40s %-8s no path" $name $label]
      continue
    }
    puts $report [format "%-40s %-8s slack %8.1f ps  %s -> %s" $name $label \
      [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
with_output_to_variable text {report_checks -path_delay max -corner slow \
  -from [get_pins -of_objects $banks -filter "direction == output"] -fields {slew cap fanout} -digits 1}
puts $report $text

# WORST ENDS
# For comparison, the ten worst setup ends of the whole block.
with_output_to_variable text {report_checks -path_delay max -corner slow -group_path_count 10 \
  -endpoint_path_count 1 -format end}
puts $report $text
close $report
