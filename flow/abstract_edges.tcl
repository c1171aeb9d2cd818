# The abstract blocks every layer over the whole die, pins included. The routing layers are
# blocked only inward of the pins' depth at each edge that has pins, and in those edge strips
# the block's own metal is blocked shape by shape, except where it lies on a pin of its own net
# and layer.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set depth [dict create south 0 north 0 west 0 east 0]
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      if {$x0 < [$die xMin] || $y0 < [$die yMin] || $x1 > [$die xMax] || $y1 > [$die yMax]} {
        error "$view_name: pin [$bterm getName] reaches outside the die"
      }
      if {$y0 == [$die yMin]} {
        dict set depth south [expr {max([dict get $depth south], $y1 - [$die yMin])}]
      } elseif {$y1 == [$die yMax]} {
        dict set depth north [expr {max([dict get $depth north], [$die yMax] - $y0)}]
      } elseif {$x0 == [$die xMin]} {
        dict set depth west [expr {max([dict get $depth west], $x1 - [$die xMin])}]
      } elseif {$x1 == [$die xMax]} {
        dict set depth east [expr {max([dict get $depth east], [$die xMax] - $x0)}]
      } else {
        error "$view_name: pin [$bterm getName] is not on the die edge"
      }
      lappend pins [list [[$box getTechLayer] getName] [$bterm getNet] $x0 $y0 $x1 $y1]
    }
  }
}
set south_y [expr {[$die yMin] + [dict get $depth south]}]
set north_y [expr {[$die yMax] - [dict get $depth north]}]
set west_x [expr {[$die xMin] + [dict get $depth west]}]
set east_x [expr {[$die xMax] - [dict get $depth east]}]
set inner [list $west_x $south_y $east_x $north_y]
set strips [list \
  [list [$die xMin] [$die yMin] [$die xMax] $south_y] \
  [list [$die xMin] $north_y [$die xMax] [$die yMax]] \
  [list [$die xMin] $south_y $west_x $north_y] \
  [list $east_x $south_y [$die xMax] $north_y]]

# nothing but wires may stand in the strips
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  foreach strip $strips {
    lassign $strip sx0 sy0 sx1 sy1
    if {[$box xMin] < $sx1 && [$box xMax] > $sx0 && [$box yMin] < $sy1 && [$box yMax] > $sy0} {
      error "$view_name: instance [$inst getName] reaches into an edge strip"
    }
  }
}

# metal of the block in the edge strips, by layer
set edge_shapes [dict create]
proc add_edge_shape {layer net x0 y0 x1 y1} {
  global strips pins edge_shapes
  if {[$layer getType] ne "ROUTING"} {
    return
  }
  set name [$layer getName]
  foreach strip $strips {
    lassign $strip sx0 sy0 sx1 sy1
    set piece [list [expr {max($x0, $sx0)}] [expr {max($y0, $sy0)}] [expr {min($x1, $sx1)}] [expr {min($y1, $sy1)}]]
    lassign $piece px0 py0 px1 py1
    if {$px0 >= $px1 || $py0 >= $py1} {
      continue
    }
    set own_pin 0
    foreach pin $pins {
      lassign $pin pin_layer pin_net qx0 qy0 qx1 qy1
      if {$pin_layer eq $name && $x0 < $qx1 && $x1 > $qx0 && $py0 < $qy1 && $py1 > $qy0} {
        if {$pin_net ne $net} {
          error "$view_name: a wire of [$net getName] on $name overlaps the pin of [$pin_net getName]"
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
  format "     RECT  %s %s %s %s ;" {*}[lmap value [list $x0 $y0 $x1 $y1] {
    regsub {\.?0+$} [format %.4f [expr {double($value) / $::dbu}]] ""
  }]
}
set channel [open $view_dir/$design.lef]
set lef [read $channel]
close $channel
if {![regexp -indices {\n  OBS\n(.*?)\n  END\n} $lef -> body]} {
  error "$view_name: the abstract has no obstructions"
}
set obstructions {}
foreach line [split [string range $lef {*}$body] \n] {
  if {![regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
    continue
  }
  lappend obstructions "    LAYER $name ;"
  set layer [$tech findLayer $name]
  if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
    lappend obstructions [lef_rect {*}$inner]
    foreach piece [lsort -unique [expr {[dict exists $edge_shapes $name] ? [dict get $edge_shapes $name] : {}}]] {
      lappend obstructions [lef_rect {*}$piece]
    }
  } else {
    lappend obstructions [lef_rect {*}$die_box]
  }
}
set lef [string replace $lef {*}$body [join $obstructions \n]]
set channel [open $view_dir/$design.lef w]
puts -nonewline $channel $lef
close $channel
puts [format "$view_name: routing layers open %.3f um south, %.3f north, %.3f west, %.3f east; %d shapes in the edge strips" \
  {*}[lmap edge {south north west east} {expr {double([dict get $depth $edge]) / $dbu}}] \
  [tcl::mathop::+ 0 {*}[lmap {name shapes} $edge_shapes {llength $shapes}]]]
