# worst setup path of each group of the slice's clk paths at SS, after placement or the tree
set stage_corners SS
set previous_stage $::env(GROUP_STAGE)
if {$previous_stage ne "place"} {
  set clock_tree_built 1
}
source [file join [file dirname [info script]] open_stage.tcl]
source $rc_script
estimate_parasitics -placement

# macros by table, their read pins and their data, address and enable pins
proc macro_pins {pattern direction} {
  set names {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] in $::macro_masters && [regexp $pattern [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  if {$direction eq "output"} {
    return [get_pins -of_objects [get_cells $names] -filter "direction == output"]
  }
  return [get_pins -of_objects [get_cells $names] -filter "direction == input && name !~ *clk"]
}

# registers whose value a read-modify-write loop writes back into its table
proc loop_ends {pattern} {
  set ends {}
  foreach register [get_fanin -to [macro_pins $pattern input] -startpoints_only -only_cells] {
    if {![get_property $register is_macro]} {
      lappend ends [get_pins -of_objects $register -filter "name == D"]
    }
  }
  return $ends
}

set tokens [get_pins -hierarchical *u_pacer.tokens*/D]
set token_regs [get_cells -hierarchical *u_pacer.tokens*]
set bucket_settings [get_cells -hierarchical {u_regs.gen_bucket*}]
set throttle_reads [macro_pins $throttle_pattern output]
set core_inputs [get_ports -filter "direction == input" {req_* bus_* flag_* cast_* core_rst_clk_n egr_rst_clk_n}]

set groups [list \
  "bucket loop" [list -from $token_regs -to $tokens] \
  "bucket settings to bucket" [list -from $bucket_settings -to $tokens] \
  "throttle read to bucket" [list -through $throttle_reads -to $tokens] \
  "count loop" [list -through [macro_pins $count_pattern output] -to [loop_ends $count_pattern]] \
  "delay loop" [list -through [macro_pins $delay_pattern output] -to [loop_ends $delay_pattern]] \
  "macro write paths" [list -to [macro_pins . input]] \
  "input ports" [list -from $core_inputs -to [get_clocks clk]] \
  "output ports" [list -from [get_clocks clk] -to [get_ports {req_ready* gnt_* bus_* flag_*}]] \
  "all clk paths" [list -to [get_clocks clk]] \
]

set channel [open $report_dir/${previous_stage}_path_groups.rpt w]
puts $channel [format "%-28s %9s %6s  %s" group slack cells "start -> end"]
foreach {name options} $groups {
  set ends [find_timing_paths {*}$options -path_delay max -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    puts $channel [format "%-28s %9s" $name "no path"]
    continue
  }
  set end [lindex $ends 0]
  set cells 0
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
      continue
    }
    if {![get_property [get_cells -of_objects $pin] is_macro]} {
      incr cells
    }
  }
  puts $channel [format "%-28s %9.1f %6d  %s -> %s" $name [expr {[get_property $end slack]}] $cells \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}
close $channel
puts [exec cat $report_dir/${previous_stage}_path_groups.rpt]
