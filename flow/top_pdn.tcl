source [file join [file dirname [info script]] eci.tcl]
set_thread_count $threads

read_views
read_db $result_dir/floorplan.odb

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and local straps of the band and west block, mesh to M9 over all
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M5 -width $m5_width -pitch $m5_pitch -offset [expr {$m5_pitch / 4}]
add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing 0.5 -pitch $m6_pitch -offset $m6_offset

# the north rows above the slices get a pair of their own, which their M5 straps reach
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_height [expr {([$core yMax] - [$core yMin]) / double($dbu)}]
set north_offset [expr {$core_height - $north_rows * $row_height}]

# A pair of the regular M6 pitch that reaches into the north rows overlaps their own pair, and
# pdngen then cuts the VDD strap there, which leaves the north rows with a drop of over 60%.
set pair_height [expr {2 * $m6_width + 0.5}]
for {set y $m6_offset} {$y < $core_height} {set y [expr {$y + $m6_pitch}]} {
  if {$y + $pair_height > $north_offset - $m6_width && $y < $core_height} {
    error "pdn: the M6 pair at [format %.3f $y] um over the core reaches the north rows' pair at\
      [format %.3f $north_offset] um; move m6_offset"
  }
}
add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing 0.5 -pitch $core_height -offset $north_offset

# The drop analysis draws a slice's current from the middle of each of its M6 supply pins, and
# the pin carries it to the nearest M7 strap of its net, so a strap 2.5 um off the middle cost
# 7 mV. A VSS and VDD pair of M7 therefore straddles the middle of every slice, which needs the
# slice pitch to be a whole number of M7 pitches.
set slice_box [[$block findInst [format $slice_pattern 0]] getBBox]
set slice_middle [expr {([$slice_box xMin] + [$slice_box xMax]) / 2.0 / $dbu}]
set next_box [[$block findInst [format $slice_pattern 1]] getBBox]
set slice_pitch [expr {([$next_box xMin] - [$slice_box xMin]) / double($dbu)}]
set m7_per_slice [expr {$slice_pitch / $m7_pitch}]
if {abs($m7_per_slice - round($m7_per_slice)) > 1e-6} {
  error "pdn: slice pitch [format %.3f $slice_pitch] um is not a multiple of the M7 pitch $m7_pitch um"
}
set m7_pair_middle [expr {($m7_width + $m7_spacing) / 2.0}]
set m7_offset [expr {fmod($slice_middle - [$core xMin] / double($dbu) - $m7_pair_middle, $m7_pitch)}]
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid top -layer M8 -width $m8_width -pitch $m8_pitch -offset [expr {$m8_pitch / 4}]
add_pdn_stripe -grid top -layer M9 -width $m9_width -pitch $m9_pitch -offset [expr {$m9_pitch / 4}]
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $v8_cut_pitch

# slices join the M7 straps from their M6 supply pins; the V6 cuts are spread
# because the default array breaks the via spacing rule
define_pdn_grid -macro -cells $slice_cell -name slice -voltage_domains CORE -grid_over_pg_pins \
  -halo [list $slice_grid_halo_x $slice_grid_halo_y]
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch $v6_cut_pitch

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $result_dir/pdn.odb
write_def $result_dir/pdn.def
