# CLOCK WINDOW BETWEEN THE TWO CLOCKS
# The worst setup and hold slack of the paths from each clock to the other,
# flat on the hand-off views of one corner. Hold slack from clk_core to
# clk_cfg bounds how late clk_cfg may arrive at the block's pins, and hold
# slack from clk_cfg to clk_core how early.
foreach lib $::env(KIT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
link_design amravati_tex
read_spef $::env(VIEW_SPEF)
read_sdc $::env(VIEW_SDC)

set report [open $::env(REPORT) w]
set slack {}
foreach {from to} {clk_core clk_cfg clk_cfg clk_core} {
  foreach {delay check} {max setup min hold} {
    set path [lindex [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay] 0]
    if {$path eq ""} {
      puts $report "FAIL  no $check path from $from to $to"
      close $report
      exit 1
    }
    dict set slack $from $check [get_property $path slack]
    puts $report [format "%-8s to %-8s %-5s %7.1f ps  %s to %s" $from $to $check [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
puts $report [format "clk_cfg may arrive after clk_core by at most %.1f ps and before it by at most %.1f ps at %s" \
  [dict get $slack clk_core hold] [dict get $slack clk_cfg hold] $::env(CORNER)]
close $report
