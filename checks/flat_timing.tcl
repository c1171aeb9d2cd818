source [file join [file dirname [info script]] flat_load.tcl]

# setup at the slow corner only, hold at both
set checks [expr {$corner eq "ss" ? {max min} : {min}}]
set failures 0
foreach path_delay $checks {
  set kind [expr {$path_delay eq "max" ? "setup" : "hold"}]
  set worst [worst_slack -$path_delay]
  set total [total_negative_slack -$path_delay]
  puts [format "flat %s %s: worst slack %.1f ps, total negative slack %.1f ps" $corner $kind $worst $total]
  if {$worst < 0} {
    report_checks -path_delay $path_delay -group_path_count 5 -format end
    report_checks -path_delay $path_delay -fields {slew cap fanout} -digits 1
    incr failures
  }
}


if {$failures > 0} {
  error "flat timing: negative slack at $corner"
}
puts "flat timing: passed at $corner"
