source [file join [file dirname [file dirname [file normalize [info script]]]] flow eci_slice.tcl]

set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$build_dir/place.def"}]
if {![file exists $def_file]} {
  error "floorplan check: $def_file is missing"
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}
proc um {value} {
  expr {double($value) / $::dbu}
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set middle_x [expr {[um [$core xMin]] + [um [$core dx]] / 2.0}]
set lane_width [expr {$lane_sites * $site_width}]
puts [format "die %.3f x %.3f um, core %.3f x %.3f um" [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]]]

# utilization: cells, taps and macros over the core
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![string match *FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
  if {![$inst isPlaced]} {
    fail "[$inst getName] is not placed"
  }
}
set placed [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set expected [expr {100.0 * ($cell_area * (1.0 + $growth_after_placement) + $macro_area) / $core_area}]
puts [format "utilization placed %.1f%% (cells %.0f um2, macros %.0f um2), expected routed %.1f%% with %.0f%% growth" \
  $placed $cell_area $macro_area $expected [expr {100 * $growth_after_placement}]]
if {abs($expected - $utilization_target) > $utilization_tolerance} {
  fail [format "expected routed utilization %.1f%% is off the target of %.0f%% by more than %.0f points" \
    $expected $utilization_target $utilization_tolerance]
}

# macros: count, grid, core, overlap, rows beside them
set grid [[ord::get_db_tech] getManufacturingGrid]
if {[llength $macros] != 3 * $lane_count - 2} {
  fail "[llength $macros] macros, expected [expr {3 * $lane_count - 2}]"
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "$name is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is not fixed"
  }
  foreach side {west east} {
    set gap ""
    set edge [expr {$side eq "west" ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]}]
    set gap $edge
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other eq $inst || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
        continue
      }
      set distance [expr {$side eq "west" ? [$box xMin] - [$other_box xMax] : [$other_box xMin] - [$box xMax]}]
      if {$distance < 0 && [$other_box xMax] > [$box xMin] && [$other_box xMin] < [$box xMax]} {
        fail "$name overlaps [$other getName]"
      } elseif {$distance >= 0 && $distance < $gap} {
        set gap $distance
      }
    }
    set rows [expr {[um $gap] - 2 * $macro_row_halo}]
    if {$gap > 0 && $rows < 14.0} {
      fail [format "%s has %.2f um of rows on its %s side, under 14 um, so they would get no taps" $name $rows $side]
    }
  }
}

# at most four macros across any horizontal cut
set edges {}
foreach inst $macros {
  lappend edges [[$inst getBBox] yMin]
}
foreach y [lsort -unique -integer $edges] {
  set crossed 0
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$box yMin] <= $y && [$box yMax] > $y} {
      incr crossed
    }
  }
  if {$crossed > 4} {
    fail [format "a horizontal cut at y %.2f um crosses %d macros" [um $y] $crossed]
  }
}

# pin edges face the logic: a lane's stack faces the middle of its column, the delay pair faces away from the middle
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set pin_x 0.0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      set pin_x [expr {$pin_x + $x}]
      incr pins
    }
  }
  set pin_side [expr {$pin_x / $pins > ([$box xMin] + [$box xMax]) / 2.0 ? 1 : -1}]
  set center [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
  if {[regexp $delay_pattern $name]} {
    set logic_side [expr {$center > $middle_x ? 1 : -1}]
  } elseif {[regexp $lane_pattern $name -> lane]} {
    set column_center [expr {[um [$core xMin]] + ($lane + 0.5) * $lane_width}]
    set logic_side [expr {$column_center > $center ? 1 : -1}]
    if {$center < [um [$core xMin]] + $lane * $lane_width || $center > [um [$core xMin]] + ($lane + 1) * $lane_width} {
      fail "$name lies outside the column of lane $lane"
    }
  } else {
    fail "$name belongs to no lane and is no delay macro"
    continue
  }
  if {$pin_side != $logic_side} {
    fail "$name ([$inst getOrient]) has its pins away from its logic"
  }
}

# each lane's count and throttle macros stacked in one column, throttle on top
set stacks [dict create]
foreach inst $macros {
  if {[regexp $lane_pattern [$inst getName] -> lane] && ![regexp $delay_pattern [$inst getName]]} {
    dict lappend stacks $lane $inst
  }
}
dict for {lane stack} $stacks {
  lassign $stack first second
  if {[llength $stack] != 2} {
    fail "lane $lane has [llength $stack] macros, expected a count and a throttle macro"
    continue
  }
  set box0 [$first getBBox]
  set box1 [$second getBBox]
  if {[$box0 xMin] != [$box1 xMin] || [$first getOrient] ne [$second getOrient]} {
    fail "lane $lane's macros are not stacked alike: [$first getName] and [$second getName]"
  }
  foreach inst $stack {
    if {[regexp $throttle_pattern [$inst getName]]} {
      set top [[$inst getBBox] yMin]
    } else {
      set bottom [[$inst getBBox] yMax]
    }
  }
  if {$top < $bottom} {
    fail "lane $lane's throttle macro is not above its count macro"
  }
}

# keep-outs: no cell within the row halo of a macro, a soft blockage over each pin edge channel
set blockages {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend blockages [$blockage getBBox]
  }
}
set halo [expr {round($macro_row_halo * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  if {[$inst getOrient] eq "MY"} {
    set channel_x [expr {[$box xMax] + $halo}]
  } else {
    set channel_x [expr {[$box xMin] - $halo - round($pin_channel * $dbu)}]
  }
  set covered 0
  foreach blockage $blockages {
    if {[$blockage xMin] <= $channel_x && [$blockage xMax] >= $channel_x + round($pin_channel * $dbu)
        && [$blockage yMin] <= [$box yMin] && [$blockage yMax] >= [$box yMax]} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "[$inst getName] has no soft blockage over its pin edge channel"
  }
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] getType] eq "BLOCK"} {
      continue
    }
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] > $x0 && [$cell_box xMin] < $x1 && [$cell_box yMax] > $y0 && [$cell_box yMin] < $y1} {
      fail "[$cell getName] lies in the keep-out of [$inst getName]"
    }
  }
}

# pins: requests and grants north above their lane, acknowledgments south below it,
# band pins south, clocks at the middle of the south edge
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
          fail "supply pin $name is on [[$box getTechLayer] getName], not $supply_pin_layer"
        }
      }
    }
    continue
  }
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq ""} {
    fail "$name has no pin"
    continue
  }
  set box [$pin getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set edge [expr {[$box yMax] >= [$die yMax] ? "north" : [$box yMin] <= [$die yMin] ? "south" : "side"}]
  if {![regexp {^(\w+)\[([0-9]+)\]$} $name -> port bit]} {
    set port $name
    set bit 0
  }
  set want south
  set lane ""
  if {[dict exists $north_lane_ports $port]} {
    set want north
    set lane [expr {$bit / [dict get $north_lane_ports $port]}]
  } elseif {[dict exists $south_lane_ports $port]} {
    set lane [expr {$bit / [dict get $south_lane_ports $port]}]
  }
  if {$edge ne $want} {
    fail "$name is on the $edge edge, not the $want edge"
  }
  if {$lane ne ""} {
    set x0 [expr {[um [$core xMin]] + $lane * $lane_width}]
    if {$x < $x0 || $x > $x0 + $lane_width} {
      fail [format "%s at x %.2f um lies outside the column of lane %d" $name $x $lane]
    }
  }
  if {$name in $clock_ports && abs($x - $middle_x) > 2.0} {
    fail [format "clock %s at x %.2f um is not at the middle of the south edge" $name $x]
  }
  foreach shape [$pin getBoxes] {
    if {[[$shape getTechLayer] getRoutingLevel] > 6} {
      fail "$name is on [[$shape getTechLayer] getName], above M6"
    }
  }
}

# routing layers: signals within M1 to M6, supplies end on M6
foreach range [list $routing_layers $clock_layers] {
  lassign [split $range -] low high
  if {[[[ord::get_db_tech] findLayer $low] getRoutingLevel] < 1 || [[[ord::get_db_tech] findLayer $high] getRoutingLevel] > 6} {
    fail "routing layers $range leave M1 to M6"
  }
}
if {$supply_pin_layer ne "M6"} {
  fail "supply pins on $supply_pin_layer, not M6"
}
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > 6} {
        fail "[$net getName] has a wire on [$layer getName]"
      }
    }
  }
}

# scan chains: traced from each scan_in through SI and QN, past buffers, to its scan_out
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc clock_of {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm [expr {[regexp {^ICG} [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$iterm eq "NULL"} {
      return ""
    }
  }
}
set chained [dict create]
set chain_count 0
foreach {index clock bit} $scan_chains {
  set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
  set length 0
  set last ""
  set end_port ""
  while {$net ne "NULL" && $end_port eq ""} {
    set next "NULL"
    set frontier [list $net]
    while {[llength $frontier] > 0 && $next eq "NULL" && $end_port eq ""} {
      set frontier [lassign $frontier net]
      foreach bterm [$net getBTerms] {
        if {[regexp {^scan_out} [$bterm getName]]} {
          set end_port [$bterm getName]
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$end_port eq "" && [[$iterm getMTerm] getName] eq "SI"} {
          set flop_clock [clock_of [$inst findITerm CLK]]
          if {$flop_clock ne $clock} {
            fail "chain $index on $clock takes [$inst getName], clocked by '$flop_clock'"
          }
          dict incr chained [$inst getName]
          incr length
          set last $inst
          set next [[$inst findITerm QN] getNet]
          break
        } elseif {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
          lappend frontier [[$inst findITerm Y] getNet]
        }
      }
    }
    set net $next
  }
  if {$end_port ne "scan_out\[$bit\]"} {
    fail "chain $index from scan_in\[$bit\] ends at '$end_port' after [expr {$last eq "" ? "no flop" : [$last getName]}], not at scan_out\[$bit\]"
  }
  if {$last ne "" && [regexp $sync_first_stage [$last getName]]} {
    fail "chain $index ends on the synchronizer first stage [$last getName]"
  }
  puts "chain $index on $clock: $length flops, scan_in\[$bit\] to $end_port"
  if {$length > 0} {
    incr chain_count
  }
}

# spare flops stay out of the chains
if {![info exists spare_prefix]} {
  set spare_prefix spare_
}
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {[regexp {^SDF} [[$inst getMaster] getName]] && [string match ${spare_prefix}* [$inst getName]]} {
    incr spare_flops
    if {[dict exists $chained [$inst getName]]} {
      fail "spare flop [$inst getName] is in a chain"
    }
  } elseif {[regexp {^SDF} [[$inst getMaster] getName]]} {
    incr scan_flops
    if {![dict exists $chained [$inst getName]]} {
      fail "[$inst getName] is in no chain"
    }
  } elseif {[regexp {^DFF} [[$inst getMaster] getName]]} {
    fail "[$inst getName] is no scan flop"
  }
}
dict for {name count} $chained {
  if {$count > 1} {
    fail "$name is in $count chains"
  }
}
puts "chains: $chain_count, $scan_flops scan flops"
if {$spare_flops > 0} {
  puts "spare flops: $spare_flops, outside the chains"
}
if {$chain_count != [llength $scan_chains] / 3} {
  fail "$chain_count chains, expected [expr {[llength $scan_chains] / 3}]"
}

if {$failures > 0} {
  error "floorplan check: $failures failures in $def_file"
}
puts "floorplan check: passed on $def_file"
