# CLOCK TREE CHECK
# Insertion delay and skew at every register, latch and texel bank clock pin,
# at each corner, in the mode whose SDC is given. A pin's insertion delay is
# its late arrival; skew is the spread of the pins' arrivals taken midway
# between early and late, so that the 5% derates do not count as skew.
set limits {clk_core {350 80} clk_cfg {420 80}}

set platform $::env(FLOW_HOME)/platforms/asap7
foreach lef [list asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
             asap7sc7p5t_28_SL_1x_220121a.lef $::env(BANK_MASTER).lef] {
  read_lef $platform/lef/$lef
}
define_corners slow fast
foreach {corner kind} {slow SS fast FF} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_${kind}_nldm_*.lib*]] {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $platform/lib/NLDM/$::env(BANK_MASTER).lib
}
read_def $::env(LAYOUT_DEF)
# Parasitics come from the SPEF file given, else they are extracted here; a
# layout before routing is estimated from its placement, and says so.
if {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "placement"} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
} elseif {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "read from $::env(SPEF)"
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef [file rootname $::env(REPORT)].spef
  read_spef [file rootname $::env(REPORT)].spef
  set parasitics "extracted"
}

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
# OpenSTA passes no edge through a clock gate whose test enable is held at 1,
# so in shift mode the gated registers would show no clock at all. The tree
# is the same in both modes; only scan_en is set free to measure it.
if {![catch {get_ports scan_en}]} {
  foreach pin [get_ports scan_en] {
    catch {unset_case_analysis $pin}
  }
}

set report [open $::env(REPORT) w]
set failures 0
proc note {text} {
  puts $::report $text
  puts $text
}
proc fail {text} {
  note "FAIL  $text"
  incr ::failures
}

# ARRIVALS
# {clock {corner {pin {early late}}}} for the rising edge at each clock pin.
set arrivals {}
set reached {}
set corners {slow fast}
# Spare flops (spare_*) have their clock pins tied low until a fix uses
# them. A used spare is named in the list that USED_SPARES gives (instance
# name first on each line, # starts a comment), and its clock pin is
# measured like every register's.
set used_spares {}
if {[info exists ::env(USED_SPARES)] && $::env(USED_SPARES) ne ""} {
  set list_file [open $::env(USED_SPARES)]
  foreach line [split [read $list_file] "\n"] {
    set line [string trim [lindex [split $line #] 0]]
    if {$line ne ""} { lappend used_spares [lindex $line 0] }
  }
  close $list_file
}
set spare_pins 0
set used_pins {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {[string match spare_* $name]} {
    if {[get_full_name [$pin instance]] ni $used_spares} {
      incr spare_pins
      continue
    }
    lappend used_pins $pin
  }
  dict set reached [get_full_name [$pin instance]] $name
  foreach corner $corners {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    foreach {match clock early late} [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
      dict set arrivals $clock $corner $name [list $early $late]
    }
  }
}

set bank_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $reached $name]} { dict set bank_pins [dict get $reached $name] 1 }
}

# INSERTION DELAY AND SKEW
note "mode $::env(MODE), [expr {[llength [all_registers -clock_pins]] - $spare_pins}] clock pins, parasitics $parasitics"
if {$spare_pins} {
  note "$spare_pins spare flop clock pins skipped (tied low)"
}
if {[info exists ::env(USED_SPARES)] && $::env(USED_SPARES) ne ""} {
  note "used spare clock pins measured with the registers: [llength $used_pins]"
}
note [format "%-9s %-5s %6s %10s %10s %8s %s" clock corner pins insertion skew limit worst]
dict for {clock limit} $limits {
  lassign $limit insertion_limit skew_limit
  if {![dict exists $arrivals $clock]} {
    fail "$clock reaches no clock pin"
    continue
  }
  foreach corner $corners {
    if {![dict exists $arrivals $clock $corner]} {
      fail "$clock has no arrivals at $corner"
      continue
    }
    set pins [dict get $arrivals $clock $corner]
    set latest ""
    set earliest ""
    set worst ""
    dict for {name times} $pins {
      lassign $times early late
      set middle [expr {($early + $late) / 2.0}]
      if {$worst eq "" || $late > [lindex $worst 1]} { set worst [list $name $late] }
      if {$latest eq "" || $middle > [lindex $latest 1]} { set latest [list $name $middle] }
      if {$earliest eq "" || $middle < [lindex $earliest 1]} { set earliest [list $name $middle] }
    }
    set insertion [lindex $worst 1]
    set skew [expr {[lindex $latest 1] - [lindex $earliest 1]}]
    note [format "%-9s %-5s %6d %10.1f %10.1f %4d/%-3d %s" $clock $corner [dict size $pins] \
      $insertion $skew $insertion_limit $skew_limit [lindex $worst 0]]
    note "          skew from [lindex $earliest 0] to [lindex $latest 0]"
    foreach {group members} [list registers [dict filter $pins script {name times} {expr {![dict exists $bank_pins $name]}}] \
                               banks [dict filter $pins script {name times} {dict exists $bank_pins $name}]] {
      set middles [lsort -real [lmap {name times} $members {expr {([lindex $times 0] + [lindex $times 1]) / 2.0}}]]
      if {[llength $middles]} {
        note [format "          %-9s %6d pins, %6.1f to %6.1f ps" $group [llength $middles] [lindex $middles 0] [lindex $middles end]]
      }
    }
    if {$insertion > $insertion_limit} {
      fail [format "%s at %s: insertion delay %.1f ps at %s, limit %d ps" $clock $corner $insertion [lindex $worst 0] $insertion_limit]
    }
    if {$skew > $skew_limit} {
      fail [format "%s at %s: skew %.1f ps, limit %d ps" $clock $corner $skew $skew_limit]
    }
  }
}

# USED SPARES
# Each used spare's clock pin with its arrivals and its worst slew over both
# corners, and a clock that reaches it.
foreach pin $used_pins {
  set name [get_full_name $pin]
  set seen 0
  dict for {clock corners_of_clock} $arrivals {
    foreach corner $corners {
      if {[dict exists $corners_of_clock $corner $name]} {
        lassign [dict get $corners_of_clock $corner $name] early late
        note [format "used spare %-36s %-8s %-5s early %6.1f late %6.1f" $name $clock $corner $early $late]
        incr seen
      }
    }
  }
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  note [format "used spare %-36s slew %.1f ps" $name $slew]
  if {!$seen} { fail "used spare $name has no clock that reaches it" }
}

# TEXEL BANKS
# Every bank clock pin must be among the pins measured.
set banks 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr banks
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $reached $name]} {
    fail "bank $name has no clock pin that a clock reaches"
    continue
  }
  set pin [dict get $reached $name]
  dict for {clock corners_of_clock} $arrivals {
    foreach corner $corners {
      if {[dict exists $corners_of_clock $corner $pin]} {
        lassign [dict get $corners_of_clock $corner $pin] early late
        note [format "bank %-40s %-8s %-5s early %6.1f late %6.1f" $pin $clock $corner $early $late]
      }
    }
  }
}
if {$banks != 8} { fail "found $banks texel banks, expected 8" }

# CLOCK SLEW
# The worst slew at any pin of the clock network, over both corners; judged
# only where the mode's SDC limits the slew on clock paths.
set worst {"" 0.0}
foreach pin [get_pins -hierarchical * -filter "is_clock"] {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew > [lindex $worst 1]} { set worst [list [get_full_name $pin] $slew] }
}
set sdc [open $::env(MODE_SDC)]
set slew_limit ""
regexp -line {^\s*set_max_transition\s+(?:-clock_path\s+)?([0-9.]+)\s.*\[(?:get_clocks|all_clocks)} [read $sdc] -> slew_limit
close $sdc
if {$slew_limit eq ""} {
  note [format "clock slew %.1f ps at %s; the SDC sets no limit on clock paths, so it is not judged" {*}[lreverse $worst]]
} else {
  note [format "clock slew %.1f ps at %s, limit %s ps" {*}[lreverse $worst] $slew_limit]
  if {[lindex $worst 1] > $slew_limit} { fail [format "clock slew %.1f ps at %s" [lindex $worst 1] [lindex $worst 0]] }
}

note [expr {$failures ? "FAIL  $failures failures in mode $::env(MODE)" : "PASS  mode $::env(MODE)"}]
close $report
exit [expr {$failures != 0}]
