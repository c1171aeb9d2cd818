# placement
# The timing-driven global placement kept its own buffering, 3,400 cells (7.3% of the cell area)
# on release 1.1's slice, most of them on nets that met their limits, and the electrical repair
# after it found 22 nets to mend. Buffers now go in only where a limit or a path needs one.
set place_global_options {-keep_resize_below_overflow 0}

# spare cells for a metal-only ECO: the cells of a group, the pitch of the grid of groups over the
# rows, extra groups in dense regions (name, instance pattern, groups), the greatest distance from
# a cell to its nearest group (um, x plus y) and the loads of a tie cell
set spare_mix {
  INVx1_ASAP7_75t_R 2
  NAND2x1_ASAP7_75t_R 1
  NOR2x1_ASAP7_75t_R 1
  AOI22x1_ASAP7_75t_R 1
  OAI22x1_ASAP7_75t_R 1
  XOR2x2_ASAP7_75t_R 1
  AO22x1_ASAP7_75t_R 1
  BUFx2_ASAP7_75t_R 1
  SDFHx1_ASAP7_75t_R 1
}
set spare_pitch 40.0
set spare_dense {
  regs {^u_regs\.} 4
  verdict {^u_verdict\.} 2
  pacer {^gen_lane\[[0-9]\]\.u_lane\.u_pacer\.} 4
}
set spare_distance 40.0
set spare_tie_loads 8

# hold repair
# Every stage that repairs hold mends it first by the change of least setup cost, as the 850 MHz
# grade does.
set hold_mend_stages {place cts route eco}
set hold_mend_limit 10
