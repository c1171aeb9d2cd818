# a slice without its first 400 um2 of logic cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set removed 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set removed [expr {$removed + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  odb::dbInst_destroy $inst
  if {$removed > 400.0} {
    break
  }
}
puts [format "case: %.1f um2 of cells removed" $removed]
