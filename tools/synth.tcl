# gatesyn tools/synth.tcl TOP OUTPUT_DIR [RTL_DIR]
# TOP is eci_slice or eci; the top takes eci_slice as a black box.

lassign $argv top out rtl_dir
if {$top ni {eci_slice eci} || $out eq ""} {
    puts stderr "usage: gatesyn tools/synth.tcl eci_slice|eci OUTPUT_DIR \[RTL_DIR\]"
    exit 2
}
if {$rtl_dir eq ""} { set rtl_dir rtl }
file mkdir $out
source build/kit/kit.tcl
set_thread_count 4

# libraries, slow corner, macros last
read_liberty -dont_use [concat $kit(dont_use) $kit(synth_dont_use)] {*}$kit(lib,SS) {*}$kit(macro_libs)
read_lef -tech $kit(tech_lef)
read_lef {*}$kit(cell_lefs) {*}$kit(macro_lefs)
flow_source $kit(layer_rc)
set_tie_cells -high $kit(tie_high) -low $kit(tie_low)

# registers as written
# Every register keeps its name and polarity, so the equivalence check and the
# sign-off's own register checks can pair them one to one.
set design_rules -same_polarity
set_register_policy keep
set_keep_registers

# sources
# The slices' resets come from the band's pipeline flops and are synchronous;
# a black box pin named like a reset is no clock or reset pin at the top.
set sources [lsort [glob [file join $rtl_dir *.v]]]
if {$top eq "eci"} {
    set_reset_inputs {rst_n egr_rst_n}
    lappend design_rules -plain_box_pins
    read_rtl -top eci -include $rtl_dir -blackbox eci_slice {*}$sources
} else {
    set_reset_inputs {core_rst_clk_n core_rst_egr_n egr_rst_clk_n egr_rst_egr_n}
    read_rtl -top eci_slice -include $rtl_dir {*}$sources
}
set_design_rules {*}$design_rules
link_design

# clock gates placed by the wrappers stay, even where always enabled
set gates {}
foreach cell [get_cells -hierarchical *] {
    if {[string match ICG* [get_property $cell ref_name]]} { lappend gates $cell }
}
if {[llength $gates]} { set_dont_touch $gates }

# a speed grade names its own constraints
set sdc constraints/${top}_func.sdc
if {[info exists ::env(SYNTH_SDC)]} { set sdc $::env(SYNTH_SDC) }
read_sdc -read_dir /opt/signoff $sdc

# a speed grade may ask for more effort than the default
set effort {}
if {[info exists ::env(SYNTH_EFFORT)] && $::env(SYNTH_EFFORT) ne ""} { set effort [list -effort $::env(SYNTH_EFFORT)] }
synthesize {*}$effort -stages [file join $out stages]

# netlist and equivalence reference
write_netlist [file join $out synth.v]
write_register_record [file join $out registers.tsv]
write_reference -findings [file join $out reference.findings] [file join $out reference.v]

# reports
report_results > [file join $out results.txt]
report_cell_usage > [file join $out cell_usage.txt]
report_estimate -path_count 4 > [file join $out estimate.txt]
report_checks -path_count 5 > [file join $out paths.txt]
report_check_types > [file join $out design_rules.txt]
report_self_check > [file join $out self_check.txt]

# threshold mix
set counts [dict create L 0 R 0 SL 0 other 0]
set total 0
foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell ref_name]
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} { set vt other }
    dict incr counts $vt
    incr total
}
set channel [open [file join $out vt.txt] w]
puts $channel "cells $total"
dict for {vt count} $counts {
    puts $channel [format "%-6s %6d %5.1f%%" $vt $count [expr {100.0 * $count / max($total, 1)}]]
}
close $channel
