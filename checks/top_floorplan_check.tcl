set channel_limit 10.0
set slvt_limit 28.0
# a top pin and the slice pin it faces share one x, to within a track
set align_tolerance 0.1

if {![info exists ::env(CHECK_DB)] || ![file readable $::env(CHECK_DB)]} {
  error "top floorplan check: no database to read (CHECK_DB)"
}
read_db $::env(CHECK_DB)
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}
proc um {value} {
  expr {double($value) / $::dbu}
}

# slices in one row, west to east, with narrow channels between them
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "eci_slice"} {
    lappend slices [list [[$inst getBBox] xMin] $inst]
  }
}
if {[llength $slices] != 8} {
  fail "[llength $slices] slices, expected 8"
}
set slices [lmap item [lsort -integer -index 0 $slices] { lindex $item 1 }]
set widest 0.0
for {set index 1} {$index < [llength $slices]} {incr index} {
  set west [lindex $slices [expr {$index - 1}]]
  set east [lindex $slices $index]
  set channel [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
  set widest [expr {max($widest, $channel)}]
  if {$channel > $channel_limit || $channel < 0} {
    fail [format "channel between %s and %s is %.3f um" [$west getName] [$east getName] $channel]
  }
  if {[[$east getBBox] yMin] != [[$west getBBox] yMin]} {
    fail "[$east getName] is not in the row of [$west getName]"
  }
}
puts [format "slices: %d, widest channel %.3f um (at most %.0f um)" [llength $slices] $widest $channel_limit]

# ports of slice s, by bits per slice
set per_slice {
  req_valid 4 req_data 128 req_ready 4 gnt_valid 4 gnt_pace 4 gnt_dest 40 gnt_stamp 64
  ack_valid 4 ack_data 128 ack_ready 4 scan_in 5 scan_out 5
}
set north_ports {req_valid req_data req_ready gnt_valid gnt_pace gnt_dest gnt_stamp}
set west_ports {cfg_valid cfg_data cfg_ready rsp_valid rsp_data rsp_ready rst_n egr_rst_n scan_en}
set edge_count [dict create north 0 south 0 west 0]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq ""} {
    fail "$name has no pin"
    continue
  }
  set box [$pin getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  if {[$box yMax] >= [$die yMax]} {
    set edge north
  } elseif {[$box yMin] <= [$die yMin]} {
    set edge south
  } elseif {[$box xMin] <= [$die xMin]} {
    set edge west
  } else {
    set edge east
  }
  if {![regexp {^(\w+)\[([0-9]+)\]$} $name -> port bit]} {
    set port $name
    set bit 0
  }
  if {[dict exists $per_slice $port] && !($port in {scan_in scan_out} && $bit >= 40)} {
    set width [dict get $per_slice $port]
    set want [expr {$port in $north_ports ? "north" : "south"}]
    set slice [$block findInst "u_slice[expr {$bit / $width}]"]
    if {$slice eq "NULL"} {
      fail "$name has no slice u_slice[expr {$bit / $width}]"
      continue
    }
    set facing [$slice findITerm "$port\[[expr {$bit % $width}]\]"]
    if {$facing eq "NULL"} {
      fail "$name has no pin on [$slice getName]"
      continue
    }
    set facing_box [$facing getBBox]
    set facing_x [um [expr {([$facing_box xMin] + [$facing_box xMax]) / 2}]]
    if {abs($x - $facing_x) > $align_tolerance} {
      fail [format "%s at x %.3f um is not at its pin on %s (x %.3f um)" $name $x [$slice getName] $facing_x]
    }
  } elseif {$port in $west_ports || $port in {scan_in scan_out}} {
    set want west
  } elseif {$port in {clk egr_clk}} {
    set want south
  } else {
    fail "$name is no port of the specification"
    continue
  }
  if {$edge ne $want} {
    fail "$name is on the $edge edge, not the $want edge"
  }
  dict incr edge_count $edge
}
puts "pins: [dict get $edge_count north] north, [dict get $edge_count south] south, [dict get $edge_count west] west"

# threshold mix of the top's own cells
set logic_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] eq "BLOCK" || [$master getType] eq "CORE_WELLTAP"
      || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  incr logic_cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt_cells
  }
}
if {$logic_cells == 0} {
  fail "the top has no standard cells"
} else {
  set share [expr {100.0 * $slvt_cells / $logic_cells}]
  puts [format "top SLVT %d of %d cells, %.1f%% (at most %.0f%%)" $slvt_cells $logic_cells $share $slvt_limit]
  if {$share > $slvt_limit} {
    fail [format "SLVT share %.1f%% is above %.0f%%" $share $slvt_limit]
  }
}

if {$failures > 0} {
  error "top floorplan check: $failures failures in $::env(CHECK_DB)"
}
puts "top floorplan check: passed on $::env(CHECK_DB)"
