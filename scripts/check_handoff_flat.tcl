# ONE MODE AND CORNER
set mode $::env(MODE)
set corner $::env(CORNER)
set work $::env(WORK)
set figures [open $work/flat_${mode}_$corner.tsv w]

if {[catch {
  foreach lib $::env(KIT_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(VIEW_NETLIST)
  link_design amravati_tex
  read_spef $::env(VIEW_SPEF)
  read_sdc $::env(VIEW_SDC)
  # A load that is set after the parasitics are read is timed wrongly until they are read again.
  read_spef $::env(VIEW_SPEF)
} message]} {
  puts "check_handoff_flat: cannot read the views: $message"
  exit 1
}
# Sign-off times recovery, removal and clock gating checks. They are the
# timer's defaults, and are set here in case a later timer changes them.
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# ANNOTATION AND CLOCKS
# An output that drives no load (a full adder's unused carry) counts as
# unannotated in the report and is left out here.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $text]} {
  puts "check_handoff_flat: cannot read the parasitic annotation report"
  exit 1
}
set unannotated 0
foreach line [lrange [split $text \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pin [get_pins -quiet [string map {\[ \\\[ \] \\\]} $name]]
  set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : "NULL"}]
  set loads 0
  if {$net ne "NULL" && [llength $net]} {
    set loads [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
  }
  if {![llength $pin] || $loads > 0} {
    incr unannotated
  }
}
puts $figures "unannotated\t$unannotated"

set unclocked 0
foreach pin [all_registers -clock_pins] {
  if {![llength [get_property $pin clocks]] && [sta::pin_sim_logic_value $pin] ni {0 1}} {
    incr unclocked
  }
}
puts $figures "unclocked\t$unclocked"

# WORST SLACK
puts $figures "setup\t[format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $figures "hold\t[format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
report_checks -path_delay max -group_path_count 3 -digits 1 > $work/flat_${mode}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 > $work/flat_${mode}_${corner}_hold.rpt

# CLOCK ARRIVAL
# Rising-edge flops and the banks' clock pins of each clock, late arrival.
if {$mode eq "func"} {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set kind [expr {[get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory] ? "bank" : "flop"}]
      set late [get_property $pin arrival_max_rise]
      if {[string is double -strict $late]} {
        dict lappend arrivals $name,$kind $late
      }
    }
  }
  dict for {key values} $arrivals {
    lassign [split $key ,] name kind
    puts $figures [format "arrival\t%s\t%s\t%d\t%.3f\t%.3f\t%.3f" $name $kind [llength $values] \
      [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
      [tcl::mathfunc::max {*}$values]]
  }

  # BETWEEN THE CLOCKS
  # The worst path each way, from which the offset that the two clocks may
  # have at the block's pins follows.
  foreach launch {clk_core clk_cfg} capture {clk_cfg clk_core} {
    foreach {side check} {max setup min hold} {
      set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $side]
      if {![llength $ends]} {
        puts $figures "crossing\t$launch\t$capture\t$check\tnone"
        continue
      }
      set end [lindex $ends 0]
      puts $figures [format "crossing\t%s\t%s\t%s\t%.3f\t%s\t%s" $launch $capture $check \
        [sta::time_sta_ui [$end slack]] [get_full_name [$end pin]] [get_full_name [get_property $end startpoint]]]
    }
  }

  # PORTS
  source [file join [file dirname [info script]] check_handoff_ports.tcl]
  port_figures $work/flat_ports_$corner.csv
}
close $figures
puts "check_handoff_flat: $mode at $corner done"
