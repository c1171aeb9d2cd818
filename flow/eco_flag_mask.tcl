source [file join [file dirname [info script]] eci.tcl]
source [file join [file dirname [info script]] top_common.tcl]
set_thread_count $::env(THREADS)

set patch_dir $::env(PATCH_DIR)
set start_db $::env(START_DB)
set start_chains $::env(START_CHAINS)
set prefix eco_mask_
set scan_chain_choices {40 41}

read_views
read_libraries {slow fast}
read_db $start_db
source $rc_script
set_dont_use $dont_use
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# timing of the start, on its own extraction
proc extracted_timing {name} {
  extract_parasitics -ext_model_file $::rcx_rules -allow_connection_faults
  write_spef $::result_dir/$name.spef
  read_spef $::result_dir/$name.spef
  set ::clock_tree_built 1
  read_sdc $::sdc_file
  set_propagated_clock [all_clocks]
}
extracted_timing eco_before
report_stage_timing eco_before {slow fast}

# connections of every net, to find the nets that the edits touch
proc net_pins {} {
  set pins [dict create]
  foreach net [$::block getNets] {
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}
set pins_before [net_pins]
set start_insts {}
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] [$inst getPlacementStatus]
}

# fill comes out for placement; what the new cells leave free goes back under its own name
set fill_masters {}
foreach pattern $fill_cells {
  lappend fill_masters $pattern
}
set fill {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_masters} {
    lappend fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
}
puts "eco: [llength $fill] fill cells taken out"

global_route -start_incremental

# netlist edits
proc eco_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "eco: net $name exists already"
  }
  odb::dbNet_create $::block $name
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

# Names read from the netlist keep their brackets escaped in the database, as the DEF and the
# extraction write them; a new register's name is stored the same way.
proc eco_cell {name master pins} {
  set name [string map {[ \\[ ] \\]} $name]
  set lib_cell [$::db findMaster $master]
  if {$lib_cell eq "NULL"} {
    error "eco: no master $master"
  }
  if {[$::block findInst $name] ne "NULL"} {
    error "eco: instance $name exists already"
  }
  set inst [odb::dbInst_create $::block $lib_cell $name]
  dict for {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: $master has no pin $pin"
    }
    $iterm connect [find_net $net]
  }
  lappend ::new_insts $inst
}

proc eco_connect {name pin net} {
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $name has no pin $pin"
  }
  $iterm disconnect
  $iterm connect [find_net $net]
}

proc eco_remove {name} {
  set inst [find_inst $name]
  if {[regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
    error "eco: $name is a register or a block, which the patch does not remove"
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
      lappend nets [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $nets {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      lappend ::removed_nets [$net getName]
      odb::dbNet_destroy $net
    }
  }
}

set new_insts {}
set removed_nets {}
source $patch_dir/edits.tcl
global_connect
set new_flops {}
foreach inst $new_insts {
  if {[regexp {^SDF} [[$inst getMaster] getName]]} {
    lappend new_flops $inst
  }
}
puts "eco: [llength $new_insts] cells added, [llength $new_flops] of them registers, [llength $removed_nets] nets removed"

# Each new cell starts at the centre of the placed cells that share its nets, and the legalizer
# moves it from there to free sites; new cells that only meet new cells follow in later rounds.
proc neighbour_centre {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK} || [llength [$net getITerms]] > 24} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && [$other_inst isPlaced]} {
        lassign [$other_inst getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {![llength $xs]} {
    return {}
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}
set unplaced $new_insts
for {set round 0} {[llength $unplaced] && $round < 10} {incr round} {
  set waiting {}
  set located {}
  foreach inst $unplaced {
    set centre [neighbour_centre $inst]
    if {$centre eq ""} {
      lappend waiting $inst
    } else {
      lappend located $inst $centre
    }
  }
  foreach {inst centre} $located {
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
  }
  set unplaced $waiting
}
if {[llength $unplaced]} {
  error "eco: no placed neighbour for [llength $unplaced] new cells"
}

proc new_cells {} {
  return [get_cells [lmap inst $::new_insts { $inst getName }]]
}

# Synthesis sized the copied gates without wires. A new cell whose net breaks the slew limit is
# swapped for a stronger cell of its kind, and no buffer is added, so that the nets around the
# change keep their routes.
proc drive_strength {name} {
  if {![regexp {x(\d*)(p(\d+))?_ASAP7} $name -> whole - fraction]} {
    return 0
  }
  if {$whole eq ""} {
    set whole 0
  }
  return [expr {$whole + ($fraction eq "" ? 0 : double("0.$fraction"))}]
}
proc stronger_master {master} {
  set name [$master getName]
  if {![regexp {^(.*x)[0-9p]+(_ASAP7_75t_\w+)$} $name -> family flavour]} {
    return ""
  }
  set best ""
  foreach lib [$::db getLibs] {
    foreach candidate [$lib getMasters] {
      set other [$candidate getName]
      if {[regexp "^$family\[0-9p\]+$flavour\$" $other] && [drive_strength $other] > [drive_strength $name]
          && ($best eq "" || [drive_strength $other] < [drive_strength [$best getName]])} {
        set best $candidate
      }
    }
  }
  return $best
}
# the estimate before routing gets a margin of 30 ps on the slew limit
set_max_transition 170 [current_design]
set resized 0
for {set round 0} {$round < 6} {incr round} {
  estimate_parasitics -placement
  with_output_to_variable slews {
    report_check_types -max_slew -violators
  }
  set drivers {}
  foreach {match pin_name} [regexp -all -inline -line {^(\S+/\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $slews] {
    set inst [$block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
    set iterm [$inst findITerm [string range $pin_name [expr {[string last / $pin_name] + 1}] end]]
    set net [$iterm getNet]
    foreach other [$net getITerms] {
      set driver [$other getInst]
      if {[$other isOutputSignal] && $driver in $new_insts && $driver ni $drivers} {
        lappend drivers $driver
      }
    }
  }
  if {![llength $drivers]} {
    break
  }
  foreach inst $drivers {
    set master [stronger_master [$inst getMaster]]
    if {$master ne ""} {
      $inst swapMaster $master
      incr resized
    }
  }
}
puts "eco: $resized new cells resized for slew"

# the start cells hold their places; new cells keep a free site on each side, as the west block does
foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
set_placement_padding -instances [new_cells] -left 1 -right 1
detailed_placement
check_placement -verbose
dict for {name status} $start_insts {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus $status
  }
}

# a free site beside every new cell
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set rows [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set crowded {}
foreach inst $new_insts {
  set box [$inst getBBox]
  foreach item [dict get $rows [$box yMin]] {
    lassign $item x0 x1 other
    if {$other ne $inst && $x0 < [$box xMax] + $site_width && $x1 > [$box xMin] - $site_width} {
      lappend crowded "[$inst getName] beside [$other getName]"
    }
  }
}
if {[llength $crowded]} {
  error "eco: new cells without a free site beside them: $crowded"
}

# scan: enable from the nearest top scan flop, and the new flops at the west end of a clk chain
proc distance {first second} {
  lassign [$first getLocation] x0 y0
  lassign [$second getLocation] x1 y1
  return [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
}
set start_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF} [[$inst getMaster] getName]] && $inst ni $new_flops} {
    lappend start_flops $inst
  }
}
foreach flop $new_flops {
  set nearest [lindex [lsort -real -index 0 [lmap other $start_flops { list [distance $flop $other] $other }]] 0 1]
  [$flop findITerm SE] connect [[$nearest findITerm SE] getNet]
}

set chain_lines {}
set handle [open $start_chains]
while {[gets $handle line] >= 0} {
  if {[llength $line] != 3} {
    error "eco: cannot read '$line' in $start_chains"
  }
  lappend chain_lines $line
}
close $handle
set chain_heads {}
foreach line $chain_lines {
  lassign $line index clock name
  if {$index in $scan_chain_choices && ![dict exists $chain_heads $index]} {
    dict set chain_heads $index [find_inst [string map {\\ {}} $name]]
  }
}
if {[dict size $chain_heads] != [llength $scan_chain_choices]} {
  error "eco: chains $scan_chain_choices are not all in $start_chains"
}
set chain ""
foreach index $scan_chain_choices {
  set gap [tcl::mathop::+ {*}[lmap flop $new_flops { distance $flop [dict get $chain_heads $index] }]]
  if {$chain eq "" || $gap < $best_gap} {
    set chain $index
    set best_gap $gap
  }
}
set head [dict get $chain_heads $chain]
set head_si [$head findITerm SI]
set scan_net [$head_si getNet]
set driver ""
foreach iterm [$scan_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set driver [$iterm getInst]
  }
}
if {$driver eq ""} {
  error "eco: the scan input net [$scan_net getName] of chain $chain has no driving cell"
}

# nearest neighbour from the cell that drives the chain's first scan input
set order {}
set remaining $new_flops
set current $driver
while {[llength $remaining]} {
  set next [lindex [lsort -real -index 0 [lmap flop $remaining { list [distance $current $flop] $flop }]] 0 1]
  lappend order $next
  set remaining [lsearch -all -inline -not -exact $remaining $next]
  set current $next
}
$head_si disconnect
set previous $scan_net
foreach flop $order {
  [$flop findITerm SI] connect $previous
  set previous [[$flop findITerm QN] getNet]
}
$head_si connect $previous
puts "eco: [llength $order] flops stitched into chain $chain ahead of [$head getName]"

set handle [open $report_dir/scan_chains.txt w]
set inserted 0
foreach line $chain_lines {
  lassign $line index clock name
  if {$index == $chain && !$inserted} {
    foreach flop $order {
      puts $handle "$index $clock [$flop getName]"
    }
    set inserted 1
  }
  puts $handle $line
}
close $handle

# the nets whose pins changed lose their wires and are routed again
set pins_after [net_pins]
set touched {}
dict for {name pins} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    lappend touched $name
  }
}
proc clear_wires {names} {
  foreach name $names {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
clear_wires $touched
global_route -end_incremental

# fill back in: the start's own cells where nothing new stands, then new fill in what is left
set restored 0
set new_rows [dict create]
foreach inst $new_insts {
  set box [$inst getBBox]
  dict lappend new_rows [$box yMin] [list [$box xMin] [$box xMax]]
}
foreach item $fill {
  lassign $item name master x y orient
  set lib_cell [$db findMaster $master]
  set x1 [expr {$x + [$lib_cell getWidth]}]
  set clash 0
  if {[dict exists $new_rows $y]} {
    foreach span [dict get $new_rows $y] {
      if {$x < [lindex $span 1] && $x1 > [lindex $span 0]} {
        set clash 1
      }
    }
  }
  if {!$clash} {
    set inst [odb::dbInst_create $block $lib_cell $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  }
}
puts "eco: [expr {[llength $fill] - $restored}] fill cells gave way to new cells"
filler_placement -prefix eco_fill_ $fill_cells
global_connect
check_placement -verbose

# A stop on a pin without an access point (DRT-1231) was never met, and a retry that clears more
# nets would change routes that no run has checked, so the stage stops with the router's message.
if {[catch {detailed_route -output_drc $report_dir/eco_drc.rpt -bottom_routing_layer $min_route_layer \
    -top_routing_layer $max_route_layer -verbose 1} message]} {
  if {[regexp {DRT-1231} $message]} {
    error "eco: detailed route stopped on a pin without an access point ($message, named in the router's message above), and the stage does not route again"
  }
  error "eco: detailed route failed ($message, see the router's message above)"
}
set handle [open $report_dir/eco_nets.txt w]
foreach name [lsort -unique $touched] {
  puts $handle $name
}
close $handle
puts "eco: [llength [lsort -unique $touched]] nets routed again in one detailed route"

write_db $build_dir/final.odb
write_def $build_dir/final.def

# timing after, and a repair round only where the patch left a miss
extracted_timing eco_after
report_stage_timing eco_after {slow fast}
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
set hold_cells 0
if {$setup_slack < 0 || $hold_slack < 0} {
  puts [format "eco: repair round for setup %.1f ps and hold %.1f ps" [expr {$setup_slack * 1e12}] \
    [expr {$hold_slack * 1e12}]]
  set before_repair [llength [$block getInsts]]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "FIRM"} {
      $inst setPlacementStatus LOCKED
    }
  }
  set pins_before [net_pins]
  global_route -start_incremental
  repair_timing -setup -setup_margin 0 -skip_size_down -skip_vt_swap
  unset_dont_use $hold_buffers
  repair_timing -hold -hold_margin 0
  set_dont_use $dont_use
  set repair_cells {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {LOCKED FIRM}} {
      lappend repair_cells $inst
    }
  }
  set hold_cells [expr {[llength [$block getInsts]] - $before_repair}]
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  set repaired {}
  dict for {name pins} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      lappend repaired $name
    }
  }
  clear_wires $repaired
  global_route -end_incremental
  global_connect
  detailed_route -output_drc $report_dir/eco_repair_drc.rpt -bottom_routing_layer $min_route_layer \
    -top_routing_layer $max_route_layer -verbose 1
  write_db $build_dir/final.odb
  write_def $build_dir/final.def
  extracted_timing eco_after
  report_stage_timing eco_after {slow fast}
}
puts "eco: $hold_cells cells added by the repair round"

file copy -force $result_dir/eco_after.spef $result_dir/final.spef
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -group_path_count 10 -format full_clock_expanded \
    > $report_dir/eco_${corner}_setup.rpt
  report_checks -corner $corner -path_delay min -group_path_count 10 -format full_clock_expanded \
    > $report_dir/eco_${corner}_hold.rpt
}
report_checks -through [get_pins -of_objects [new_cells]] -path_delay max -group_path_count 20 \
  -format full_clock_expanded > $report_dir/eco_new_cells_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_electrical.rpt

# where the new cells stand, against the west block
set west_edge [expr {[[[$block findInst [format $slice_pattern 0]] getBBox] xMin] - round($channel * $dbu)}]
set xs {}
set ys {}
foreach inst $new_insts {
  set box [$inst getBBox]
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
}
set die [$block getDieArea]
set handle [open $report_dir/eco_placement.txt w]
puts $handle [format "new cells %d, box %.3f %.3f %.3f %.3f um" [llength $new_insts] \
  [expr {[tcl::mathfunc::min {*}$xs] / double($dbu)}] [expr {[tcl::mathfunc::min {*}$ys] / double($dbu)}] \
  [expr {[tcl::mathfunc::max {*}$xs] / double($dbu)}] [expr {[tcl::mathfunc::max {*}$ys] / double($dbu)}]]
puts $handle [format "west block x %.3f to %.3f um, y %.3f to %.3f um" [expr {[$die xMin] / double($dbu)}] \
  [expr {$west_edge / double($dbu)}] [expr {[$die yMin] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
puts $handle "repair cells $hold_cells"
close $handle

detailed_route -check_only -output_drc $report_dir/eco_final_drc.rpt
write_verilog $build_dir/final.v
