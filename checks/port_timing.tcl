foreach name {PORT_LEVEL PORT_CORNER PORT_DB PORT_SPEF PORT_SDC PORT_TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "port timing: $name is not set"
  }
}
set level $::env(PORT_LEVEL)
set corner $::env(PORT_CORNER)
set untimed [expr {[info exists ::env(PORT_UNTIMED)] ? $::env(PORT_UNTIMED) : ""}]
# {stem modulus low high}: bits of a bus that nothing reads, such as the reserved bits of a word
set reserved [expr {[info exists ::env(PORT_RESERVED)] ? $::env(PORT_RESERVED) : ""}]
foreach path [list $::env(PORT_DB) $::env(PORT_SPEF) $::env(PORT_SDC)] {
  if {![file readable $path]} {
    error "port timing: $path is missing"
  }
}
source build/kit/kit.tcl
set_thread_count 4

# libraries of the corner
set kit_corner [dict get {ss SS ff FF} $corner]
set libs $kit(lib,$kit_corner)
if {$level eq "eci"} {
  if {![info exists ::env(PORT_SLICE_LIB)] || ![file readable $::env(PORT_SLICE_LIB)]} {
    error "port timing: PORT_SLICE_LIB, the slice's Liberty of the corner, is missing"
  }
  lappend libs $::env(PORT_SLICE_LIB)
} else {
  set libs [concat $libs $kit(macro_libs)]
}
foreach lib $libs {
  read_liberty $lib
}

read_db $::env(PORT_DB)
read_spef $::env(PORT_SPEF)
set ::clock_tree_built 1
with_output_to_variable sdc_log {
  read_sdc $::env(PORT_SDC)
}
if {[regexp -nocase {warning|error} $sdc_log]} {
  puts $sdc_log
  error "port timing: $::env(PORT_SDC) gave warnings"
}
set_propagated_clock [all_clocks]

# worst slack of every port, setup at SS and hold at FF
set path_delay [dict get {ss max ff min} $corner]
set kind [dict get {ss setup ff hold} $corner]
set clock_ports [get_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]]
set clock_names [lmap port $clock_ports { get_full_name $port }]
set table [open $::env(PORT_TABLE) w]
puts $table "port\tdirection\t${kind}_slack_ps"
set worst [dict create]
set missing {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $clock_names} {
    continue
  }
  set direction [get_property $port direction]
  if {$direction eq "input"} {
    set paths [find_timing_paths -from $port -path_delay $path_delay]
  } else {
    set paths [find_timing_paths -to $port -path_delay $path_delay]
  }
  set unread 0
  foreach {stem modulus low high} $reserved {
    if {[regexp "^$stem\\\[(\\d+)\\\]\$" $name -> bit] && $bit % $modulus >= $low && $bit % $modulus <= $high} {
      set unread 1
    }
  }
  if {![llength $paths]} {
    if {!$unread && [lsearch -exact $untimed $name] < 0} {
      lappend missing $name
    }
    puts $table "$name\t$direction\tuntimed"
    continue
  }
  set slack [get_property [lindex $paths 0] slack]
  puts $table [format "%s\t%s\t%.2f" $name $direction $slack]
  regsub {\[[0-9]+\]$} $name {} stem
  if {![dict exists $worst $stem] || $slack < [lindex [dict get $worst $stem] 0]} {
    dict set worst $stem [list $slack $name]
  }
}
close $table

foreach stem [lsort [dict keys $worst]] {
  lassign [dict get $worst $stem] slack name
  puts [format "port %s %s %-14s %8.1f ps  %s" $corner $kind $stem $slack $name]
}
set failures 0
if {[llength $missing]} {
  puts "FAIL untimed ports: [lrange $missing 0 9] ([llength $missing] in all)"
  incr failures
}
dict for {stem entry} $worst {
  lassign $entry slack name
  if {$slack < 0} {
    puts [format "FAIL %s %s slack %.1f ps at %s" $kind $stem $slack $name]
    incr failures
  }
}
if {$failures} {
  error "port timing: $level fails at $corner"
}
puts "port timing: $level passed at $corner"
