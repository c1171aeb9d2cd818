foreach name {HANDOFF_LEVEL HANDOFF_MODE HANDOFF_CORNER HANDOFF_DIR HANDOFF_SDC HANDOFF_TABLE HANDOFF_PLAIN} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "handoff timing: $name is not set"
  }
}
set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set dir $::env(HANDOFF_DIR)
set sdc $::env(HANDOFF_SDC)
set table $::env(HANDOFF_TABLE)
set plain $::env(HANDOFF_PLAIN)
set side [dict get {slow max fast min} $corner]

# the plain session runs where the sign-off folder is hidden, and must find it empty
set hidden [expr {[info exists ::env(HANDOFF_HIDDEN)] ? $::env(HANDOFF_HIDDEN) : ""}]
if {$plain && $hidden ne ""} {
  if {[llength [glob -nocomplain -directory $hidden *]]} {
    error "handoff timing: $hidden can be read in the plain session"
  }
  puts "handoff timing: $hidden is empty in this session"
}

# the hand-off's netlist, parasitics and views, and the kit's cells of the corner
source build/kit/kit.tcl
set kit_corner [dict get {slow SS fast FF} $corner]
set libs [concat $kit(lib,$kit_corner) $kit(macro_libs)]
set blocks [expr {[info exists ::env(HANDOFF_BLOCKS)] ? $::env(HANDOFF_BLOCKS) : ""}]
foreach block $blocks {
  lappend libs [expr {$mode eq "func" ? "$dir/${block}_$corner.lib" : "$dir/${block}_${mode}_$corner.lib"}]
}
set spef $dir/${level}_$corner.spef
foreach path [concat $libs [list $dir/$level.v $spef $sdc]] {
  if {![file readable $path]} {
    error "handoff timing: $path is missing"
  }
}
foreach lib $libs {
  read_liberty $lib
}
read_verilog $dir/$level.v
link_design $level
read_spef $spef
if {abs([sta::time_ui_sta 1] - 1e-12) > 1e-15} {
  error "handoff timing: the time unit is not 1 ps"
}

# The hand-off's constraints must stand alone. A file that they source or a sign-off
# procedure that they call stops the session, and so does any message while they are read.
if {$plain} {
  proc source {args} {
    error "sources [lindex $args end]"
  }
  foreach name {at_mean_arrival mean_clock_arrival} {
    proc $name {args} [list error "calls $name"]
  }
} else {
  set ::clock_tree_built 1
}
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set messages [sta::redirect_string_end]
if {$failed} {
  puts "handoff timing: sdc error: $message"
  exit 1
}
set count 0
foreach line [split $messages \n] {
  if {[string trim $line] ne ""} {
    puts "handoff timing: sdc message: $line"
    incr count
  }
}
puts "handoff timing: $count sdc messages"

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# A port's slack is that of its worst path, in ps, and a path whose end has no clock edge
# counts as none. The timer's own slack of a port vertex is not used, since it is finite at an
# input that drives nothing.
proc worst {ends} {
  set slack INF
  foreach end $ends {
    set time [sta::time_sta_ui [$end slack]]
    if {abs($time) > 1e20} {
      continue
    }
    if {$slack eq "INF" || $time < $slack} {
      set slack [format %.6f $time]
    }
  }
  return $slack
}

# A port is timed when its worst slack is finite, and constant when case analysis holds it.
# An input without a hold check is asynchronous when its worst setup path ends at a
# set_max_delay, and an input without a timed path is unread when every path from it ends at a
# pin that has no timing check and no arc onward. Any other port is unconstrained.
proc asynchronous {port} {
  set ends [find_timing_paths -from $port -path_delay max]
  expr {[llength $ends] == 1 && [[lindex $ends 0] is_path_delay]}
}

proc dead_end {pin} {
  if {[llength [get_timing_edges -from $pin]]} {
    return 0
  }
  foreach edge [get_timing_edges -to $pin] {
    if {[$edge role] ne "wire"} {
      return 0
    }
  }
  return 1
}

proc unread {port} {
  foreach end [find_timing_paths -from $port -path_delay max -unconstrained -group_path_count 100000 -endpoint_path_count 1] {
    if {![$end is_unconstrained] || ![dead_end [[$end path] pin]]} {
      return 0
    }
  }
  return 1
}

# the path ends of one search are freed by the next, so each is read at once
set output_slacks {}
foreach end [find_timing_paths -to [all_outputs] -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
  set name [get_full_name [[$end path] pin]]
  set slack [worst [list $end]]
  if {$slack ne "INF" && (![dict exists $output_slacks $name] || $slack < [dict get $output_slacks $name])} {
    dict set output_slacks $name $slack
  }
}

set stream [open $table.new w]
puts $stream [join {port direction status slack_ps} \t]
set written 0
foreach port [sta::sort_by_full_name [get_ports *]] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  set direction [get_property $port direction]
  if {$direction eq "output"} {
    set slack INF
    if {[dict exists $output_slacks $name]} {
      set slack [dict get $output_slacks $name]
    }
  } else {
    set slack [worst [find_timing_paths -from $port -path_delay $side]]
  }
  if {[sta::pin_case_logic_value [sta::find_pin $name]] in {0 1}} {
    set status constant
  } elseif {$slack ne "INF"} {
    set status timed
  } elseif {$side eq "min" && $direction eq "input" && [asynchronous $port]} {
    set status asynchronous
  } elseif {$direction eq "input" && [unread $port]} {
    set status unread
  } else {
    set status unconstrained
  }
  puts $stream [join [list $name $direction $status $slack] \t]
  incr written
}
close $stream
file rename -force $table.new $table
puts "handoff timing: $level $mode $corner [expr {$plain ? {plain} : {project}}] session, $written ports written"
