set stage_corners {SS FF}
set clock_tree_built 1
set previous_stage eco
source [file join [file dirname [info script]] open_stage.tcl]

# extracted timing at SS and FF; the port budgets are read again, because they follow the
# clock arrival on the extracted tree
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
read_constraints $sdc_file
report_stage_timing $report_dir/finish_timing.rpt
foreach corner $stage_corners {
  report_checks -path_delay max -corner $corner -group_path_count 5 -fields {slew capacitance fanout} -digits 1 \
    > $report_dir/final_setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 5 -fields {slew capacitance fanout} -digits 1 \
    > $report_dir/final_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_drv.rpt
report_clock_latency -digits 1 > $report_dir/final_clock.rpt
report_clock_skew -digits 1 >> $report_dir/final_clock.rpt

# cells by kind
set kinds {tap {^TAPCELL} fill {^(FILLER|DECAP)} macro {^fakeregfile} scan {^SDF}}
set counts [dict create logic 0 tap 0 fill 0 macro 0 scan 0 clock 0 hold 0 repair 0]
set clock_cells [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set clock_cells [[$iterm getInst] getName] 1
      }
    }
  }
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  set kind logic
  foreach {candidate pattern} $kinds {
    if {[regexp $pattern $master]} {
      set kind $candidate
    }
  }
  if {$kind eq "logic"} {
    if {[regexp {^HB} $master] || [regexp {^hold} $name]} {
      set kind hold
    } elseif {[dict exists $clock_cells $name] || [regexp {^(clkbuf|clkload|macro_clock)} $name]} {
      set kind clock
    } elseif {[regexp {^(rebuffer|split|buffer|wire|max_length|gate_clone|load_slew|input|output)[0-9]} $name]} {
      set kind repair
    }
  }
  dict incr counts $kind
}
set channel [open $report_dir/final_cells.rpt w]
dict for {kind count} $counts {
  puts $channel [format "%-8s %6d" $kind $count]
}
close $channel
report_design_area >> $report_dir/final_cells.rpt

# stream with the library layouts; the register files have no layout of their own
set lefs [concat $tech_lef $cell_lefs $macro_lefs]
exec klayout -zz -rd def_file=$build_dir/final.def -rd gds=$build_dir/final.gds -rd tech=$klayout_tech \
  -rd lefs=$lefs -rd cells=$cell_gds -rd allow_empty=$gds_allow_empty \
  -r [file join $flow_dir stream_gds.py] >@ stdout 2>@ stderr

# picture from the DEF, in a session of the open tools
set env(QT_QPA_PLATFORM) offscreen
set env(IMAGE_STAGE) final
exec openroad -exit [file join $flow_dir image.tcl] > $build_dir/logs/final_image.log 2>@1
