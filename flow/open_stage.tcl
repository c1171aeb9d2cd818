source [file join [file dirname [info script]] eci_slice.tcl]

# libraries, by corner where the stage times more than one
if {![info exists stage_corners]} {
  set stage_corners SS
}
if {[llength $stage_corners] > 1} {
  define_corners {*}$stage_corners
  foreach corner $stage_corners {
    foreach lib [concat $kit(lib,$corner) $kit(macro_libs)] {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib [concat $kit(lib,$stage_corners) $kit(macro_libs)] {
    read_liberty $lib
  }
}

if {$previous_stage eq ""} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_verilog $netlist
  link_design $design
} else {
  read_db $build_dir/$previous_stage.odb
}

# a warning while reading the constraints, such as a pattern that matches nothing, stops the stage
proc read_constraints {sdc_file} {
  with_output_to_variable sdc_log {
    read_sdc $sdc_file
  }
  puts -nonewline $sdc_log
  if {[regexp -nocase {warning|error} $sdc_log]} {
    error "constraints: $sdc_file gave warnings"
  }
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}
# once the tree is built the mean clock arrival times the design while the constraints are
# read, so the design is timed once before, where the libraries' own warnings cannot stop it
if {[info exists clock_tree_built] && $clock_tree_built} {
  report_worst_slack
}
read_constraints $sdc_file

source $rc_script
set_dont_use $dont_use
source [file join [file dirname [info script]] hold_mend.tcl]
source [file join [file dirname [info script]] census.tcl]
source [file join [file dirname [info script]] spares.tcl]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# a gap in the constraints stops the stage: unconstrained endpoints, unclocked registers, loops
proc check_constraints {report} {
  with_output_to_variable setup_log {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  }
  set setup_log [drop_spare_clock_pins $setup_log]
  set channel [open $report w]
  puts -nonewline $channel $setup_log
  close $channel
  if {[string trim $setup_log] ne ""} {
    puts $setup_log
    error "constraints: check_setup found gaps, see $report"
  }
}

# every supply pin of every instance on a net
proc check_supplies {} {
  set open_supplies 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr open_supplies
      }
    }
  }
  if {$open_supplies > 0} {
    error "supplies: $open_supplies supply pins are not connected"
  }
}

# worst setup and hold slack, total negative slack and failing endpoints of each clock at each
# corner, one line each, for the table of stage margins, and whether the stage meets its margin
proc report_stage_timing {report {margin ""}} {
  set channel [open $report w]
  set corners $::stage_corners
  foreach clock $::clock_ports {
    foreach corner $corners {
      set scene [expr {[llength $corners] > 1 ? [list -scenes $corner] : {}}]
      foreach {check delay} {setup max hold min} {
        set ends [find_timing_paths -path_group $clock -path_delay $delay -group_path_count 100000 \
          -endpoint_path_count 1 -slack_max 0 {*}$scene]
        set tns 0.0
        foreach path_end $ends {
          set tns [expr {$tns + [get_property $path_end slack]}]
        }
        set worst [find_timing_paths -path_group $clock -path_delay $delay {*}$scene]
        set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : 0.0}]
        set line [format "%-8s %-3s %-6s wns %7.1f ps  tns %9.1f ps  failing %5d" \
          $clock $corner $check $wns $tns [llength $ends]]
        puts $line
        puts $channel $line
      }
    }
  }
  if {$margin ne ""} {
    set worst [worst_slack -max]
    set line [format "setup margin %s ps: %s, worst setup slack %.1f ps" $margin \
      [expr {$worst >= $margin ? "met" : "missed"}] $worst]
    puts $line
    puts $channel $line
  }
  close $channel
}

# hold at every corner of the session, shift paths included, with the kit's hold buffers only;
# scan_en is freed for this, because its case analysis would leave the scan inputs untimed
proc repair_hold {} {
  unset_case_analysis [get_ports $::scan_enable]
  set stage [dict get {scan place place cts cts route route eco} $::previous_stage]
  if {$stage in $::hold_mend_stages} {
    set left [mend_small_hold $::hold_margin $::hold_mend_limit]
    if {[llength $left]} {
      set other_buffers [get_lib_cells -quiet {*/BUF* */HB*}]
      set_dont_use $other_buffers
      repair_hold_ends $left $::hold_margin
      unset_dont_use $other_buffers
      set_dont_use $::dont_use
    }
  } else {
    set other_buffers [get_lib_cells -quiet {*/BUF* */HB*}]
    set_dont_use $other_buffers
    unset_dont_use $::kit(hold_buffers)
    repair_timing -hold -hold_margin $::hold_margin
    unset_dont_use $other_buffers
    set_dont_use $::dont_use
  }
  read_constraints $::sdc_file
}

# slew, capacitance and fanout, with scan_en freed, because its case analysis would leave the
# nets of its buffer tree unchecked
proc repair_limits {} {
  unset_case_analysis [get_ports $::scan_enable]
  repair_design
  read_constraints $::sdc_file
}
