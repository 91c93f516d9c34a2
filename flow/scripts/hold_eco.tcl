# HOLD REPAIR ON THE ROUTED LAYOUT
# The global-route estimate reads the short data wires and the bank clock
# buffers' loads slower than extraction does, so an end that kept the repair's
# margin there lost up to 7.7 ps on the routed layout (run 08). Hold is
# repaired here once more, on the extracted wires, and only the nets that
# the repair touched are routed again. This runs before the fill cells go in.
set_propagated_clock [all_clocks]
set eco_reports $::env(REPORTS_DIR)/5_3_hold_eco.rpt
set eco_spef $::env(RESULTS_DIR)/5_3_hold_eco.spef
set report [open $eco_reports w]

# Extraction with the kit's rules, read for each corner. The technology LEF
# gives the vias no resistance, so they take the platform's estimate values
# (ohms a cut).
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X

proc extract_for_corners {spef} {
  extract_parasitics -ext_model_file $::env(HOLD_ECO_RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc report_corners {report label} {
  foreach corner $::env(CORNERS) {
    puts $report [format "%-7s %-5s setup %8.2f ps  hold %8.2f ps" $label $corner \
      [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
  }
  flush $report
}

# The port delays count from the registers' mean clock arrival, so the
# constraints are read again once the wires are extracted, as the sign-off
# reads them.
extract_for_corners $eco_spef
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)
report_corners $report before

# Cells and places before the repair
set block [ord::get_db_block]
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
}

global_route -start_incremental

repair_timing -hold -hold_margin $::env(HOLD_ECO_MARGIN) -setup_margin $::env(HOLD_ECO_SETUP_MARGIN) \
  -verbose {*}$::env(ROUTER_HOLD_ARGS)

# SLEW OF THE NEW CELLS
# Where HOLD_ECO_SLEW_MARGIN is set (percent of each slew limit), slews are
# repaired with that margin once the hold cells stand, because the wires of
# the new cells are only estimated here, and hold is repaired again behind
# that.
if {[info exists ::env(HOLD_ECO_SLEW_MARGIN)]} {
  repair_design -slew_margin $::env(HOLD_ECO_SLEW_MARGIN)
  repair_timing -hold -hold_margin $::env(HOLD_ECO_MARGIN) -setup_margin $::env(HOLD_ECO_SETUP_MARGIN) \
    -verbose {*}$::env(ROUTER_HOLD_ARGS)
}

# On a frozen layout (a functional ECO) every cell that stood before the
# repair is locked, so that only the new cells move.
set locked {}
if {[info exists ::env(HOLD_ECO_KEEP_PLACEMENT)]} {
  foreach inst [$block getInsts] {
    if {[dict exists $places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets of new or moved cells lose their wires
set touched [dict create]
set moved 0
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name]} {
    incr added
  } elseif {[dict get $places $name] eq [$inst getLocation]} {
    continue
  } else {
    incr moved
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts $report "repair: $added cells added, $moved moved, [dict size $touched] nets routed again"
flush $report

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_hold_eco.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/5_3_hold_eco_drc.rpt -verbose 1
if {[check_antennas]} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/5_3_hold_eco_drc.rpt -verbose 1
}

extract_for_corners $eco_spef
report_corners $report after
close $report
