# The abstract blocks every layer over the whole die, pins included, and the top's router then
# reaches no pin without touching the obstruction. The routing layers are blocked only inward of
# the edge pins' depth, and in the strips along the north and south edges the slice's own metal
# is blocked shape by shape, except where it lies on a pin of its own net and layer.
set die [$block getDieArea]
set south_depth 0
set north_depth 0
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        error "views: pin [$bterm getName] reaches outside the die"
      }
      if {[$box xMin] == [$die xMin] || [$box xMax] == [$die xMax]} {
        error "views: pin [$bterm getName] lies on the west or east edge, which the abstract leaves blocked"
      }
      if {[$box yMin] == [$die yMin]} {
        set south_depth [expr {max($south_depth, [$box yMax] - [$die yMin])}]
      } elseif {[$box yMax] == [$die yMax]} {
        set north_depth [expr {max($north_depth, [$die yMax] - [$box yMin])}]
      } else {
        error "views: pin [$bterm getName] is not on the die edge"
      }
      lappend pins [list [[$box getTechLayer] getName] [$bterm getNet] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set south_y [expr {[$die yMin] + $south_depth}]
set north_y [expr {[$die yMax] - $north_depth}]

# metal of the slice in the edge strips, by layer
set edge_shapes [dict create]
proc add_edge_shape {layer net x0 y0 x1 y1} {
  global die south_y north_y pins edge_shapes
  if {[$layer getType] ne "ROUTING"} {
    return
  }
  set name [$layer getName]
  foreach {low high} [list [$die yMin] $south_y $north_y [$die yMax]] {
    set piece [list $x0 [expr {max($y0, $low)}] $x1 [expr {min($y1, $high)}]]
    if {[lindex $piece 1] >= [lindex $piece 3]} {
      continue
    }
    set own_pin 0
    foreach pin $pins {
      lassign $pin pin_layer pin_net px0 py0 px1 py1
      if {$pin_layer eq $name && $x0 < $px1 && $x1 > $px0 && [lindex $piece 1] < $py1 && [lindex $piece 3] > $py0} {
        if {$pin_net ne $net} {
          error "views: a wire of [$net getName] on $name overlaps the pin of [$pin_net getName]"
        }
        set own_pin 1
      }
    }
    if {!$own_pin} {
      dict lappend edge_shapes $name $piece
    }
  }
}
proc add_edge_metal {net box via} {
  if {$via eq ""} {
    set layers [list [$box getTechLayer]]
  } else {
    set layers [list [$via getBottomLayer] [$via getTopLayer]]
  }
  foreach layer $layers {
    add_edge_shape $layer $net [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set via ""
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
      }
      add_edge_metal $net $box $via
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    set via ""
    if {[$shape isVia]} {
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
    }
    add_edge_metal $net $shape $via
  }
}

# the obstructions written again: routing layers cut back, other layers kept within the die
proc lef_rect {x0 y0 x1 y1} {
  set dbu $::dbu
  format "     RECT  %s %s %s %s ;" {*}[lmap value [list $x0 $y0 $x1 $y1] {
    regsub {\.?0+$} [format %.4f [expr {double($value) / $dbu}]] ""
  }]
}
set channel [open $view_dir/$design.lef]
set lef [read $channel]
close $channel
if {![regexp -indices {\n  OBS\n(.*?)\n  END\n} $lef -> body]} {
  error "views: the abstract has no obstructions"
}
set obstructions {}
foreach line [split [string range $lef {*}$body] \n] {
  if {![regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
    continue
  }
  lappend obstructions "    LAYER $name ;"
  set layer [$tech findLayer $name]
  if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
    lappend obstructions [lef_rect [$die xMin] $south_y [$die xMax] $north_y]
    foreach piece [lsort -unique [expr {[dict exists $edge_shapes $name] ? [dict get $edge_shapes $name] : {}}]] {
      lappend obstructions [lef_rect {*}$piece]
    }
  } else {
    lappend obstructions [lef_rect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  }
}
set lef [string replace $lef {*}$body [join $obstructions \n]]
set channel [open $view_dir/$design.lef w]
puts -nonewline $channel $lef
close $channel
puts [format "views: obstructions from %.3f to %.3f um, %d shapes of the slice in the edge strips" \
  [expr {double($south_y) / $dbu}] [expr {double($north_y) / $dbu}] \
  [tcl::mathop::+ 0 {*}[lmap {name shapes} $edge_shapes {llength $shapes}]]]

