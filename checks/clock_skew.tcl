source [file join [file dirname [info script]] flat_load.tcl]

set skew_limit [expr {[info exists ::env(CHECK_SKEW_LIMIT)] ? $::env(CHECK_SKEW_LIMIT) : 100.0}]

# late clock arrival at the clock pin of every register on clk, the top's and each slice's;
# the register files are left out, since their clocks are taken early on purpose
set earliest ""
set latest ""
set count 0
set by_level [dict create]
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {[string match fakeregfile* $master] || [string match ICG* $master]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    error "clock skew: no arrival at [get_full_name $pin]"
  }
  set name [get_full_name $pin]
  set level [expr {[regexp {^(u_slice[0-9]+)/} $name -> slice] ? $slice : "top"}]
  if {![dict exists $by_level $level]} {
    dict set by_level $level [list $arrival $arrival 0]
  }
  lassign [dict get $by_level $level] low high level_count
  dict set by_level $level [list [expr {min($low, $arrival)}] [expr {max($high, $arrival)}] [incr level_count]]
  if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
    set earliest [list $arrival $name]
  }
  if {$latest eq "" || $arrival > [lindex $latest 0]} {
    set latest [list $arrival $name]
  }
  incr count
}
if {$count == 0} {
  error "clock skew: no register on clk"
}

foreach level [lsort [dict keys $by_level]] {
  lassign [dict get $by_level $level] low high level_count
  puts [format "%-9s %6d registers, clk arrival %.1f to %.1f ps" $level $level_count $low $high]
}
set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
puts [format "earliest %.1f ps at %s" {*}$earliest]
puts [format "latest %.1f ps at %s" {*}$latest]
puts [format "flat clk skew at %s: %.1f ps over %d registers (limit %.0f ps)" $corner $skew $count $skew_limit]
if {$skew > $skew_limit} {
  error "clock skew: $skew ps at $corner is above $skew_limit ps"
}
puts "clock skew: passed at $corner"
