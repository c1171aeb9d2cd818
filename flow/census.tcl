# Census of the cells that each step adds, by step and cause, for the plan's instance table.
# It reads the database and the timer and changes neither. A stage calls census_begin once its
# database is read, census_limits ahead of an electrical repair, and census_step after each step.

proc census_begin {stage file} {
  set ::census_stage $stage
  set ::census_file $file
  set ::census_known [dict create]
  set ::census_limits [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::census_known [$inst getName] 1
  }
  set channel [open $file w]
  puts $channel "stage\tstep\tcause\tinstance\tmaster"
  close $channel
}

# drivers of the nets over their slew, capacitance or fanout limit, from the timer's report
proc census_limits {} {
  set ::census_limits [dict create]
  set report [file join [file dirname $::census_file] census_limits.rpt]
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
  set channel [open $report]
  set kind ""
  while {[gets $channel line] >= 0} {
    if {[regexp -nocase {^\s*max (slew|capacitance|fanout)} $line -> heading]} {
      set kind [string tolower $heading]
      continue
    }
    if {$kind eq "" || ![regexp {^\s*(\S+)\s.*VIOLATED} $line -> pin_name]} {
      continue
    }
    set driver [census_driver_of_pin $pin_name]
    if {$driver ne "" && ![dict exists $::census_limits $driver]} {
      dict set ::census_limits $driver $kind
    }
  }
  close $channel
}

proc census_driver_of_pin {pin_name} {
  set block [ord::get_db_block]
  set iterm [$block findITerm $pin_name]
  if {$iterm ne "NULL"} {
    set net [$iterm getNet]
  } else {
    set bterm [$block findBTerm $pin_name]
    if {$bterm eq "NULL"} {
      return ""
    }
    set net [$bterm getNet]
  }
  if {$net eq "NULL"} {
    return ""
  }
  return [census_net_driver $net]
}

# the driving pin of a net as inst/pin, or the port's name
proc census_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return "port:[$bterm getName]"
    }
  }
  return ""
}

proc census_input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc census_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc census_is_repeater {inst} {
  return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

# the net that a chain of the given cells starts from, upstream
proc census_root_net {inst new} {
  set net [census_input_net $inst]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![dict exists $new [$driver getName]]} {
      return $net
    }
    set net [census_input_net $driver]
  }
  return $net
}

# leaf loads of a net, through the given cells, as {x y kind} with kind port, block, macro or cell
proc census_leaves {net new {depth 0}} {
  set leaves {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[dict exists $new [$inst getName]] && $depth < 64} {
      set next [census_output_net $inst]
      if {$next ne "NULL"} {
        lappend leaves {*}[census_leaves $next $new [expr {$depth + 1}]]
      }
      continue
    }
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    set kind [expr {[$master isBlock] ? ([regexp {^fakeregfile} [$master getName]] ? "macro" : "block") : "cell"}]
    lappend leaves [list $x $y $kind]
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      set box [$bterm getBBox]
      lappend leaves [list [$box xMin] [$box yMin] port]
    }
  }
  return $leaves
}

# cause of an electrical buffer: ports, long nets, the limit that its net broke, else the margin
# that the repair keeps for routing
proc census_electrical_cause {root leaves limits} {
  set driver [census_net_driver $root]
  set kinds [lsort -unique [lmap leaf $leaves {lindex $leaf 2}]]
  if {[string match port:* $driver]} {
    return "input ports"
  }
  if {"port" in $kinds} {
    return "output ports"
  }
  set xs [lmap leaf $leaves {lindex $leaf 0}]
  set ys [lmap leaf $leaves {lindex $leaf 1}]
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set span 0.0
  if {[llength $xs]} {
    set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $units}]
  }
  if {$span > $::census_long_net} {
    return $::census_long_net_cause
  }
  if {$limits} {
    if {[dict exists $::census_limits $driver]} {
      return [dict get $::census_limits $driver]
    }
    return "slew margin"
  }
  if {[llength $leaves] > $::census_fanout_limit} {
    return "fanout"
  }
  return "slew or capacitance"
}

# cause of a hold cell: the kind of path that it delays
proc census_hold_cause {inst} {
  set all [dict create]
  set root [census_root_net $inst $all]
  set net [census_output_net $inst]
  set kinds {}
  # follow buffers and delay cells downstream to the end
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set next "NULL"
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend kinds port
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[$master isBlock]} {
        lappend kinds [expr {[regexp {^fakeregfile} [$master getName]] ? "macro" : "block"}]
      } elseif {[census_is_repeater $load]} {
        set next [census_output_net $load]
      } elseif {[[$iterm getMTerm] getName] eq $::scan_in_pin} {
        lappend kinds scan
      } else {
        lappend kinds cell
      }
    }
    set net $next
  }
  # and upstream through repeaters to the start
  set start $root
  for {set depth 0} {$depth < 64 && $start ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$start getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![census_is_repeater $driver]} {
      break
    }
    set start [census_input_net $driver]
  }
  if {"port" in $kinds} {
    return "hold, output ports"
  }
  if {$start ne "NULL" && [string match port:* [census_net_driver $start]]} {
    return "hold, input ports"
  }
  if {"macro" in $kinds} {
    return "hold, register files"
  }
  if {"block" in $kinds} {
    return "hold, slice inputs"
  }
  if {"scan" in $kinds} {
    return "hold, scan chains"
  }
  return "hold, registers"
}

# classify and record the cells added since the last call; kind is ports, placement,
# electrical, setup, hold or clock
proc census_step {step kind} {
  set new [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $::census_known $name]} {
      dict set new $name $inst
    }
  }
  set channel [open $::census_file a]
  dict for {name inst} $new {
    set master [[$inst getMaster] getName]
    switch -- $kind {
      ports {
        set cause [expr {[regexp {^output} $name] ? "output ports" : "input ports"}]
      }
      placement - electrical {
        set root [census_root_net $inst $new]
        set cause [census_electrical_cause $root [census_leaves $root $new] [expr {$kind eq "electrical"}]]
      }
      hold {
        set cause [census_hold_cause $inst]
      }
      default {
        set cause $kind
      }
    }
    puts $channel "$::census_stage\t$step\t$cause\t$name\t$master"
    dict set ::census_known $name 1
  }
  close $channel
  set ::census_limits [dict create]
}
