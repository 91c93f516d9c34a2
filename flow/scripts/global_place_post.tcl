# STRIP ROWS
# Back from global_place_pre.tcl, before the chains and spare cells.
if {[info exists ::strip_rows]} {
  foreach row $::strip_rows {
    lassign $row name site x y orient direction count spacing
    odb::dbRow_create [ord::get_db_block] $name $site $x $y $orient $direction $count $spacing
  }
  utl::info FLW 121 "[llength $::strip_rows] strip rows back after global placement"
}

# SCAN CHAINS
# Stitched by location here, before the placed design is written, so that
# the floorplan check and the equivalence proof read the chains.
source [file join [file dirname [info script]] scan_stitch.tcl]

# SPARE CELLS
# Added once the chains are stitched, so that the chains and the placement
# of the design's own cells are made without them.
if {[info exists ::env(SPARE_CELLS)] && $::env(SPARE_CELLS)} {
  source [file join [file dirname [info script]] spare_cells.tcl]
}
estimate_parasitics -placement

# BAND UNDER THE BANK ROW
# The soft band that macro_place.tcl puts under the row steers global
# placement only. It is removed before the placed design is written, since
# DEF cannot hold a blockage that is both soft and partial.
if {[info exists ::env(BANK_BAND)]} {
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage isSoft]} {
      odb::dbBlockage_destroy $blockage
    }
  }
}

# PLACED DESIGN
# The sign-off's early check, the equivalence check and the pictures read the
# placement as DEF and Verilog.
global_connect
write_def $::env(RESULTS_DIR)/3_3_place_gp.def
write_verilog $::env(RESULTS_DIR)/3_3_place_gp.v

# TIMING AFTER GLOBAL PLACEMENT
# Ideal clocks and placement parasitics; the paths are those of the slow
# corner, and the walker's probe loop is reported on its own.
set report $::env(REPORTS_DIR)/3_3_place_gp_timing.rpt
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -format end >> $report
report_checks -path_delay max -corner slow -group_path_count 3 \
  -fields {slew cap fanout} -digits 1 >> $report
set loop [get_cells -quiet {u_walker.walk_u* u_walker.walk_v* u_walker.walk_face*
  u_walker.walk_orient* u_walker.walk_step* u_walker.walk_entries*}]
if {[llength $loop]} {
  report_checks -path_delay max -corner slow -from $loop -to $loop \
    -fields {slew cap fanout} -digits 1 >> $report
}
