source [file join [file dirname [info script]] eci_slice.tcl]

foreach lib $slow_libs {
  read_liberty $lib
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
with_output_to_variable sdc_log {
  read_sdc $sdc_file
}
puts -nonewline $sdc_log
if {[regexp -nocase {warning|error} $sdc_log]} {
  error "constraints: $sdc_file gave warnings"
}

source $rc_script
set_dont_use $dont_use
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# a gap in the constraints stops the stage: unconstrained endpoints, unclocked registers, loops
proc check_constraints {report} {
  with_output_to_variable setup_log {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  }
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
