# STRIP ROWS
# The rows of a strip above the bank row leave the database while global
# placement runs, and global_place_post.tcl puts them back. With them the
# placer's region took in the bank row, and it drew cells of the fill path
# into the strip (701 in run 53) or, with the strip's density held at zero,
# onto the banks' edges (256 in run 54). Without them it places as on a
# core whose rows end under the bank row. Their taps and rails stay.
set block [ord::get_db_block]
set bank_top ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set top [[$inst getBBox] yMax]
    if {$bank_top eq "" || $top > $bank_top} {
      set bank_top $top
    }
  }
}
set ::strip_rows {}
if {$bank_top ne ""} {
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] < $bank_top} continue
    lassign [$row getOrigin] x y
    lappend ::strip_rows [list [$row getName] [$row getSite] $x $y [$row getOrient] [$row getDirection] \
      [$row getSiteCount] [$row getSpacing]]
    odb::dbRow_destroy $row
  }
}
utl::info FLW 120 "[llength $::strip_rows] strip rows out for global placement"
