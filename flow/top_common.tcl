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
