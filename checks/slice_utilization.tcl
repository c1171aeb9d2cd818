source [file join [file dirname [file dirname [file normalize [info script]]]] flow eci_slice.tcl]

# The routed figure must read 52% when rounded to a whole percent, as the target is stated.
# Two rows of the outline move it by about 0.25 points, so the outline can always meet it.
set routed_tolerance 0.5
set slvt_limit 28.0

if {![info exists ::env(CHECK_DB)] || ![file readable $::env(CHECK_DB)]} {
  error "slice utilization: no database to read (CHECK_DB)"
}
read_db $::env(CHECK_DB)
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# cells and taps over the core, fill and decaps left out
set cell_area 0.0
set macro_area 0.0
set logic_cells 0
set slvt_cells 0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] ne "CORE_WELLTAP" && ![string match TAPCELL* $name]} {
    incr logic_cells
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt_cells
    }
  }
}
if {$logic_cells == 0} {
  error "slice utilization: no standard cells in $::env(CHECK_DB)"
}

set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set slvt_share [expr {100.0 * $slvt_cells / $logic_cells}]
puts [format "core %.1f um2, cells and taps %.1f um2, macros %.1f um2" $core_area $cell_area $macro_area]
puts [format "slice utilization %.2f%% (target %.0f%%, within %.1f points)" $utilization $utilization_target $routed_tolerance]
puts [format "slice SLVT %d of %d cells, %.1f%% (at most %.0f%%)" $slvt_cells $logic_cells $slvt_share $slvt_limit]

set failures 0
if {abs($utilization - $utilization_target) > $routed_tolerance} {
  puts [format "FAIL utilization %.2f%% is off %.0f%% by more than %.1f points" $utilization $utilization_target $routed_tolerance]
  incr failures
}
if {$slvt_share > $slvt_limit} {
  puts [format "FAIL SLVT share %.1f%% is above %.0f%%" $slvt_share $slvt_limit]
  incr failures
}
if {$unplaced > 0} {
  puts "FAIL $unplaced instances are not placed"
  incr failures
}
if {$failures > 0} {
  error "slice utilization: $failures failures in $::env(CHECK_DB)"
}
puts "slice utilization: passed on $::env(CHECK_DB)"
