# spare cells for a metal-only ECO, sourced by the stages of both levels

# Inputs tied high, by function, so that an ECO can use a gate with fewer inputs and leave the
# rest as they are: NAND2 as an inverter, AOI22 and AO22 as NAND2 and AND2 on their A pair, OAI22
# as NOR2 on its A pair. Every other input, those of the flops included, is tied low.
set spare_high_inputs {NAND2 {A B} AOI22 {A1 A2} AO22 {A1 A2} OAI22 {B1 B2}}
if {![info exists spare_prefix]} {
  set spare_prefix spare_
}

# function of a master in spare names, such as nand2 for NAND2x1_ASAP7_75t_R
proc spare_function {master} {
  if {![regexp {^([A-Z0-9]+)x} $master -> function]} {
    error "spares: no function in the name of $master"
  }
  return [string tolower $function]
}

# the distance from each row sample to its nearest group, with a group added at x y
proc spare_cover {samples nearest x y} {
  set index 0
  foreach {sample_x sample_y} $samples {
    set distance [expr {abs($sample_x - $x) + abs($sample_y - $y)}]
    if {$distance < [lindex $nearest $index]} {
      lset nearest $index $distance
    }
    incr index
  }
  return $nearest
}

# the free row place nearest to x y, with its distance
proc spare_nearest_free {free x y} {
  set best {1e12 0 0}
  foreach {free_x free_y} $free {
    set distance [expr {abs($free_x - $x) + abs($free_y - $y)}]
    if {$distance < [lindex $best 0]} {
      set best [list $distance $free_x $free_y]
    }
  }
  return $best
}

# k points that split a set of points, each at the median of its share: the shares start as
# runs along the longer side and are taken again by the nearest point ten times
proc spare_medians {points count} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set shares {}
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * [llength $sorted] / $count}]
    set last [expr {($part + 1) * [llength $sorted] / $count - 1}]
    lappend shares [lrange $sorted $first $last]
  }
  for {set round 0} {$round <= 10} {incr round} {
    set centres {}
    foreach share $shares {
      if {[llength $share] == 0} {
        continue
      }
      set middle [expr {[llength $share] / 2}]
      lappend centres [list [lindex [lsort -integer [lmap point $share {lindex $point 0}]] $middle] \
        [lindex [lsort -integer [lmap point $share {lindex $point 1}]] $middle]]
    }
    if {$round == 10} {
      break
    }
    set shares [lrepeat [llength $centres] {}]
    foreach point $points {
      lassign $point x y
      set best 1e12
      set index 0
      foreach centre $centres {
        set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
        if {$distance < $best} {
          set best $distance
          set chosen $index
        }
        incr index
      }
      lset shares $chosen [concat [lindex $shares $chosen] [list $point]]
    }
  }
  return $centres
}

# Groups of the level's mix go to every tile of the pitch that holds rows, to any row still beyond
# the distance, and as extra groups to the dense regions, where the region's cells lie. A group is
# placed at its point and legalized by the stage.
proc place_spares {} {
  global spare_mix spare_pitch spare_dense spare_distance spare_tie_loads spare_prefix spare_high_inputs
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set pitch [expr {$spare_pitch * $dbu}]
  # the points keep 3 um inside the distance for the legalizer's moves and the group's own size
  set reach [expr {round(($spare_distance - 3.0) * $dbu)}]

  # row samples, every um along every fourth row; none under a placement blockage takes a group
  set blockages [lmap blockage [$block getBlockages] {$blockage getBBox}]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set samples {}
  set free {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {(([$box yMin] - [$core yMin]) / $row_height) % 4} {
      continue
    }
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set x [expr {[$box xMin] + $dbu / 2}]} {$x < [$box xMax]} {incr x $dbu} {
      lappend samples $x $y
      set blocked 0
      foreach blockage $blockages {
        if {$x >= [$blockage xMin] && $x <= [$blockage xMax]
          && $y >= [$blockage yMin] && $y <= [$blockage yMax]} {
          set blocked 1
          break
        }
      }
      if {!$blocked} {
        lappend free $x $y
      }
    }
  }
  if {[llength $free] == 0} {
    error "spares: no free row to place a group on"
  }
  set nearest [lrepeat [expr {[llength $samples] / 2}] 1e12]

  # one group to each tile with rows, at the free place nearest the median of its rows; the
  # tiles divide the core evenly, none wider or taller than the pitch
  set tile_x [expr {double([$core dx]) / ceil(double([$core dx]) / $pitch)}]
  set tile_y [expr {double([$core dy]) / ceil(double([$core dy]) / $pitch)}]
  set tiles [dict create]
  foreach {x y} $free {
    set tile [list [expr {int(($y - [$core yMin]) / $tile_y)}] [expr {int(($x - [$core xMin]) / $tile_x)}]]
    dict lappend tiles $tile [list $x $y]
  }
  set groups {}
  foreach tile [lsort -integer -index 0 [lsort -integer -index 1 [dict keys $tiles]]] {
    set median [lindex [spare_medians [dict get $tiles $tile] 1] 0]
    lassign [spare_nearest_free $free {*}$median] distance x y
    lappend groups [list grid $x $y]
    set nearest [spare_cover $samples $nearest $x $y]
  }

  # a group at the farthest row while any lies beyond the distance
  while {1} {
    set farthest [lindex [lsort -real -decreasing -indices $nearest] 0]
    if {[lindex $nearest $farthest] <= $reach} {
      break
    }
    set far_x [lindex $samples [expr {2 * $farthest}]]
    set far_y [lindex $samples [expr {2 * $farthest + 1}]]
    lassign [spare_nearest_free $free $far_x $far_y] best x y
    if {$best > $reach} {
      error [format "spares: no free row within %.1f um of the row at (%.1f, %.1f)" \
        [expr {double($reach) / $dbu}] [expr {double($far_x) / $dbu}] [expr {double($far_y) / $dbu}]]
    }
    lappend groups [list grid $x $y]
    set nearest [spare_cover $samples $nearest $x $y]
  }
  set grid_groups [llength $groups]

  # extra groups in the dense regions, at the medians of the region's cells split among them,
  # each on the free row place nearest
  foreach {region pattern extra} $spare_dense {
    if {![regexp {^[a-z][a-z0-9]*$} $region] || $region eq "grid"} {
      error "spares: dense region $region: a name of lower-case letters and digits, not grid, is needed"
    }
    set points {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
      }
      # the database keeps the brackets of names escaped
      if {![regexp $pattern [string map {\\ {}} [$inst getName]]]} {
        continue
      }
      set box [$inst getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {[llength $points] == 0} {
      error "spares: the dense region $region ($pattern) matches no placed cell"
    }
    foreach centre [spare_medians $points $extra] {
      lassign [spare_nearest_free $free {*}$centre] distance x y
      lappend groups [list $region $x $y]
      set nearest [spare_cover $samples $nearest $x $y]
    }
  }

  # Each group's cells stand in two lines at its point, inputs on tie cells of a few loads each.
  # The logic and the ties are dont-touch. The flops stay free, since a dont-touch flop stops the
  # clock tree builder, and their clock pin is tied low, which keeps them off the tree.
  set cells {}
  foreach {master count} $spare_mix {
    if {[$db findMaster $master] eq "NULL"} {
      error "spares: the mix names $master, which no library holds"
    }
    lappend cells {*}[lrepeat $count $master]
  }
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set counts [dict create]
  set cell_count 0
  set area 0.0
  set index 0
  set table {}
  foreach group $groups {
    lassign $group region x y
    set made {}
    set numbers [dict create]
    foreach master $cells {
      set function [spare_function $master]
      set number [expr {[dict exists $numbers $function] ? [dict get $numbers $function] : 0}]
      dict set numbers $function [expr {$number + 1}]
      set name ${spare_prefix}${region}_${index}_${function}_$number
      lappend made [odb::dbInst_create $block [$db findMaster $master] $name]
    }

    set inputs [dict create high {} low {}]
    foreach inst $made {
      set function [string toupper [spare_function [[$inst getMaster] getName]]]
      set high [expr {[dict exists $spare_high_inputs $function] ? [dict get $spare_high_inputs $function] : {}}]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        dict lappend inputs [expr {[$mterm getName] in $high ? "high" : "low"}] $iterm
      }
    }
    foreach {polarity tie} [list low $::kit(tie_low) high $::kit(tie_high)] {
      lassign $tie tie_master tie_pin
      set waiting [dict get $inputs $polarity]
      set number 0
      while {[llength $waiting]} {
        set name ${spare_prefix}${region}_${index}_[spare_function $tie_master]_$number
        set tie_inst [odb::dbInst_create $block [$db findMaster $tie_master] $name]
        # a net may not share its name with a cell, which the netlist could not hold
        set net [odb::dbNet_create $block ${name}_net]
        [$tie_inst findITerm $tie_pin] connect $net
        foreach iterm [lrange $waiting 0 [expr {$spare_tie_loads - 1}]] {
          $iterm connect $net
        }
        $net setDoNotTouch 1
        set waiting [lrange $waiting $spare_tie_loads end]
        lappend made $tie_inst
        incr number
      }
    }

    set width 0
    foreach inst $made {
      incr width [[$inst getMaster] getWidth]
    }
    set row [expr {($y - [$core yMin]) / $row_height}]
    set line_y [list [expr {[$core yMin] + $row * $row_height}]]
    if {[$core yMin] + ($row + 2) * $row_height <= [$core yMax]} {
      lappend line_y [expr {[lindex $line_y 0] + $row_height}]
    } else {
      lappend line_y [expr {[lindex $line_y 0] - $row_height}]
    }
    set line 0
    set filled 0
    set start [expr {$x - $width / 4}]
    set start [expr {[$core xMin] + ($start - [$core xMin]) / $site_width * $site_width}]
    set cursor $start
    foreach inst $made {
      set master [$inst getMaster]
      if {$line == 0 && $filled >= $width / 2} {
        set line 1
        set cursor $start
      }
      $inst setLocation $cursor [lindex $line_y $line]
      $inst setPlacementStatus PLACED
      if {![$master isSequential]} {
        $inst setDoNotTouch 1
      }
      incr cursor [$master getWidth]
      incr filled [$master getWidth]
      set master_name [$master getName]
      if {![dict exists $counts $region $master_name]} {
        dict set counts $region $master_name 0
      }
      dict set counts $region $master_name [expr {[dict get $counts $region $master_name] + 1}]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      incr cell_count
    }
    lappend table [format "%5d  %-10s %9.3f %9.3f %5d" $index $region [expr {double($x) / $dbu}] \
      [expr {double($y) / $dbu}] [llength $made]]
    incr index
  }

  # counts by master and region, to the log and the stage's reports
  set regions [dict keys $counts]
  set masters [lsort -unique [concat {*}[lmap region $regions {dict keys [dict get $counts $region]}]]]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set lines {}
  lappend lines [format "spares: %d groups, %d on the grid of %.1f um and the rows beyond the distance, %d in\
    dense regions" [llength $groups] $grid_groups $spare_pitch [expr {[llength $groups] - $grid_groups}]]
  lappend lines [format "spares: %d cells, %.1f um2, %.2f%% of the core" $cell_count $area [expr {100.0 * $area / $core_area}]]
  lappend lines [format "spares: a row lies at most %.1f um from its nearest group point (aimed at %.1f um, stated %.1f um)" \
    [expr {[tcl::mathfunc::max {*}$nearest] / double($dbu)}] [expr {double($reach) / $dbu}] $spare_distance]
  set header [format "%-24s" master]
  foreach region $regions {
    append header [format " %8s" $region]
  }
  lappend lines "$header    total"
  foreach master $masters {
    set line [format "%-24s" $master]
    set total 0
    foreach region $regions {
      set count [expr {[dict exists $counts $region $master] ? [dict get $counts $region $master] : 0}]
      append line [format " %8d" $count]
      incr total $count
    }
    lappend lines [format "%s %8d" $line $total]
  }
  foreach line $lines {
    puts $line
  }
  set channel [open $::report_dir/spares.rpt w]
  puts $channel [join $lines \n]
  puts $channel "\ngroup  region             x         y cells"
  puts $channel [join $table \n]
  close $channel
  return [llength $groups]
}

# Spare flops have their clock pin tied low, so check_setup finds them unclocked on purpose. Their
# pins are taken out of its report, and so is a warning that lists nothing else.
proc drop_spare_clock_pins {log} {
  set kept {}
  set pins {}
  set header ""
  set lines [split $log \n]
  lappend lines ""
  foreach line $lines {
    if {$header ne "" && [regexp {^\s+\S} $line]} {
      if {![regexp "^\\s+$::spare_prefix\[^/\]*/" $line]} {
        lappend pins $line
      }
      continue
    }
    if {$header ne ""} {
      if {[llength $pins]} {
        lappend kept [format "Warning: There %s %d unclocked register/latch %s." \
          [expr {[llength $pins] > 1 ? "are" : "is"}] [llength $pins] [expr {[llength $pins] > 1 ? "pins" : "pin"}]] {*}$pins
      }
      set header ""
      set pins {}
    }
    if {[regexp {^Warning: There (is|are) [0-9]+ unclocked register/latch pins?\.$} $line]} {
      set header $line
      continue
    }
    lappend kept $line
  }
  return [join [lrange $kept 0 end-1] \n]
}
