# worst slack of each clock at each corner, setup and hold, into STAGE_timing.rpt
proc report_stage_timing {stage corners} {
  set report [open $::report_dir/${stage}_timing.rpt w]
  puts $report "stage $stage"
  puts $report [format "%-8s %-6s %-6s %10s %10s %8s" clock corner check wns_ps tns_ps failing]
  foreach clock {clk egr_clk} {
    foreach corner $corners {
      foreach {check delay} {setup max hold min} {
        if {$check eq "setup" && $corner ne "slow"} {
          continue
        }
        set ends [find_timing_paths -path_group $clock -path_delay $delay -corner $corner \
          -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
        set tns 0.0
        foreach path_end $ends {
          set tns [expr {$tns + [get_property $path_end slack]}]
        }
        set worst [find_timing_paths -path_group $clock -path_delay $delay -corner $corner]
        set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : "none"}]
        set line [format "%-8s %-6s %-6s %10s %10.1f %8d" $clock $corner $check \
          [expr {$wns eq "none" ? $wns : [format %.1f $wns]}] $tns [llength $ends]]
        puts $line
        puts $report $line
      }
    }
  }
  close $report
}

source [file join [file dirname [info script]] hold_mend.tcl]
source [file join [file dirname [info script]] census.tcl]
source [file join [file dirname [info script]] spares.tcl]

# hold at every corner of the session with the kit's hold buffers freed
proc repair_top_hold {stage} {
  if {$stage in $::hold_mend_stages} {
    set left [mend_small_hold $::hold_margin $::hold_mend_limit]
    if {[llength $left]} {
      repair_hold_ends $left $::hold_margin
    }
    return
  }
  unset_dont_use $::hold_buffers
  repair_timing -hold -hold_margin $::hold_margin
  set_dont_use $::dont_use
}

# The nets and buffers of the reset broadcast: from the last stage of each reset pipeline whose
# name matches, through buffers and inverters, to the registers and slices that it resets.
proc reset_broadcast {pattern} {
  set kept {}
  if {$pattern eq ""} {
    return $kept
  }
  set queue {}
  foreach inst [[ord::get_db_block] getInsts] {
    # the database keeps the brackets of names escaped
    if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend queue [$iterm getNet]
        }
      }
    }
  }
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    lappend kept [get_nets [$net getName]]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [$inst isBlock]} {
        continue
      }
      set cell [get_cells [$inst getName]]
      if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        lappend kept $cell
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  return $kept
}
