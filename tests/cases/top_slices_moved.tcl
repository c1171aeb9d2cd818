# the east half of the strip moved 6 um east, which widens one channel to 11.8 um
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach index {4 5 6 7} {
  set slice [$block findInst u_slice$index]
  lassign [$slice getLocation] x y
  $slice setPlacementStatus PLACED
  $slice setLocation [expr {$x + 6 * $dbu}] $y
}
