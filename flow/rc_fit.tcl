# worst setup endpoints of a routed level at SS, extracted (RC_MODE extract) or on global
# routes under each trial of rc scales (RC_MODE sweep)
foreach name {RC_LEVEL RC_DB RC_MODE RC_OUT RC_RC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "rc fit: $name is not set"
  }
}
set level $::env(RC_LEVEL)
set mode $::env(RC_MODE)
set out_dir $::env(RC_OUT)
file mkdir $out_dir
foreach path [list $::env(RC_DB) $::env(RC_RC)] {
  if {![file readable $path]} {
    error "rc fit: $path is missing"
  }
}
set endpoint_count [expr {[info exists ::env(RC_ENDPOINTS)] ? $::env(RC_ENDPOINTS) : 1000}]

set flow_dir [file dirname [file normalize [info script]]]
set repo_dir [file dirname $flow_dir]
cd $repo_dir
set kit_dir [expr {[info exists ::env(RC_KIT)] ? $::env(RC_KIT) : "build/kit"}]
source $kit_dir/kit.tcl
set_thread_count 4
set rcx_rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# libraries and routing layers of the level, as its routing stage sets them
switch $level {
  slice {
    set libs [concat $kit(lib,SS) $kit(macro_libs)]
    set sdc_file constraints/eci_slice_func.sdc
    set signal_layers M2-M6
    set clock_layers M4-M6
    set extract_options {}
  }
  top {
    if {![info exists ::env(RC_SLICE_LIB)] || ![file readable $::env(RC_SLICE_LIB)]} {
      error "rc fit: RC_SLICE_LIB, the slice's slow Liberty, is missing"
    }
    set libs [concat $kit(lib,SS) $::env(RC_SLICE_LIB)]
    set sdc_file constraints/eci_func.sdc
    set signal_layers M2-M7
    set clock_layers M4-M7
    set extract_options -allow_connection_faults
  }
  default {
    error "rc fit: RC_LEVEL must be slice or top"
  }
}
# a speed grade names its own constraints
if {[info exists ::env(RC_SDC)] && $::env(RC_SDC) ne ""} {
  set sdc_file $::env(RC_SDC)
}
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(RC_DB)

# the values of the rc script are kept as the base that each trial scales
set base_rc {}
rename set_layer_rc plain_set_layer_rc
proc set_layer_rc {args} {
  set options [dict create {*}$args]
  if {[dict exists $options -layer]} {
    dict set ::base_rc [dict get $options -layer] [list [dict get $options -resistance] [dict get $options -capacitance]]
  } elseif {[dict exists $options -via]} {
    dict set ::base_rc [dict get $options -via] [list [dict get $options -resistance] {}]
  }
  plain_set_layer_rc {*}$args
}
source $::env(RC_RC)

# the port budgets count from the mean clock arrival of the built tree, so the constraints are
# read again whenever the parasitics change
set ::clock_tree_built 1
proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}
proc read_constraints {} {
  read_sdc $::sdc_file
  set_propagated_clock [all_clocks]
}

# the constraints with the extraction's reference registers written in
proc read_constraints_as_extracted {} {
  set references [dict create]
  foreach line [split [string trim [read_file $::out_dir/reference.txt]] "\n"] {
    dict set references [lindex $line 0] [lindex $line 1]
  }
  set text [read_file $::sdc_file]
  foreach {match clock} [regexp -all -inline -- {\[at_mean_arrival (\w+)\]} $text] {
    if {![dict exists $references $clock]} {
      error "rc fit: no reference register of $clock from the extraction"
    }
    set name [string map {[ \\[ ] \\]} [dict get $references $clock]]
    if {[llength [get_pins -quiet $name]] != 1} {
      error "rc fit: the reference register $name of $clock is not one pin of the design"
    }
    set text [string map [list $match "\[list -clock $clock -reference_pin \[get_pins {$name}\]\]"] $text]
  }
  set channel [open $::out_dir/constraints.sdc w]
  puts $channel $text
  close $channel
  read_sdc $::out_dir/constraints.sdc
  set_propagated_clock [all_clocks]
}

proc endpoint_name {path_end} {
  get_full_name [get_property $path_end endpoint]
}

# worst path of every endpoint under the slack bound, worst first
proc worst_endpoints {count} {
  set ends [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
  lrange $ends 0 [expr {$count - 1}]
}

proc endpoint_slack {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    error "rc fit: endpoint $name is not in the design"
  }
  set slack [get_property $pin slack_max]
  return [expr {$slack eq "" || $slack eq "INF" ? "nan" : $slack}]
}

# trials: a name, then pairs of a layer's quantity (M3.r, M3.c, V2.r) and its scale
set trials {}
if {[info exists ::env(RC_TRIALS)] && $::env(RC_TRIALS) ne ""} {
  set channel [open $::env(RC_TRIALS)]
  foreach line [split [read $channel] "\n"] {
    if {[string trim $line] ne "" && ![string match #* $line]} {
      lappend trials $line
    }
  }
  close $channel
} else {
  set trials {base}
}

# the rc values of a trial, each the base value times its scale
proc apply_trial {trial} {
  set scales [dict create]
  foreach {quantity scale} [lrange $trial 1 end] {
    dict set scales $quantity $scale
  }
  dict for {name values} $::base_rc {
    lassign $values r c
    set r_scale [expr {[dict exists $scales $name.r] ? [dict get $scales $name.r] : 1.0}]
    if {$c eq ""} {
      plain_set_layer_rc -via $name -resistance [expr {$r * $r_scale}]
    } else {
      set c_scale [expr {[dict exists $scales $name.c] ? [dict get $scales $name.c] : 1.0}]
      plain_set_layer_rc -layer $name -resistance [expr {$r * $r_scale}] -capacitance [expr {$c * $c_scale}]
    }
  }
}

# The extraction takes the rc values of the session for part of its wires, so it runs with
# those of the first trial, the centre of a sweep, as the flow's finish stage runs with the kit's.
if {$mode eq "extract"} {
  apply_trial [lindex $trials 0]
  extract_parasitics -ext_model_file $rcx_rules {*}$extract_options
  write_spef $out_dir/extracted.spef
  read_spef $out_dir/extracted.spef
  read_constraints

  # The port budgets' reference registers as the extraction sets them. Left to pick their own,
  # the global-route sessions took another register on the ECO'd top and moved every output's
  # budget by up to 20 ps, which no wire caused.
  set channel [open $out_dir/reference.txt w]
  foreach clock [lsort -unique [regexp -all -inline -- {at_mean_arrival \w+} [read_file $::sdc_file]]] {
    set clock [lindex $clock 1]
    puts $channel "$clock [get_full_name [lindex [at_mean_arrival $clock] 3]]"
  }
  close $channel

  set channel [open $out_dir/extracted.tsv w]
  puts $channel "endpoint\tslack_ps"
  foreach path_end [worst_endpoints $endpoint_count] {
    puts $channel [format "%s\t%.2f" [endpoint_name $path_end] [get_property $path_end slack]]
  }
  close $channel
  puts "rc fit: $endpoint_count worst endpoints written to $out_dir/extracted.tsv"
  exit
}

if {$mode ne "sweep"} {
  error "rc fit: RC_MODE must be extract or sweep"
}

# the endpoints come from the extracted table
set endpoints {}
set channel [open $out_dir/extracted.tsv]
gets $channel
while {[gets $channel line] >= 0} {
  lappend endpoints [lindex [split $line "\t"] 0]
}
close $channel

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

set channel [open $out_dir/global.tsv w]
puts $channel "trial\t[join $endpoints \t]"
foreach trial $trials {
  apply_trial $trial
  # the global route is redone for each trial, since the router's choice of layers follows the rc
  global_route -allow_congestion
  estimate_parasitics -global_routing
  read_constraints_as_extracted
  set slacks [lmap name $endpoints { endpoint_slack $name }]
  puts $channel "[lindex $trial 0]\t[join [lmap slack $slacks { if {$slack eq "nan"} { set slack } else { format %.2f $slack } }] \t]"
  flush $channel
  puts "rc fit: trial [lindex $trial 0] done"
}
close $channel
