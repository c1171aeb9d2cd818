# placement
# On release 1.1's top the global placement kept 1,666 buffers of its own, 1,243 of them on the
# band's long nets, and the global-route stage added 1,045 more on nets into or over the slices,
# most of which met every limit. Here the placement buffers nothing, the band's long nets get the
# planned repeaters and sized drivers, and the router's repair against crosstalk, which no limit
# asks for, is ended.
set place_global_options {-keep_resize_below_overflow 0}
set band_repeater_spacing 60.0
set noise_cures 0

# The wire fit of this top moved with small changes elsewhere, up to 83 ps on the reset
# broadcast's far end and 47 ps on the register read-back into u_cfg (run 37), both from coupling
# that the per-layer rc does not hold. The band's long nets take twice the spacing, as in the
# 850 MHz grade, and the west block keeps two free sites beside each cell.
set band_net_spacing *2
set west_padding 2

# spare cells for a metal-only ECO, as in the slice, with extra groups at the configuration block
# and the flag arbiter. Eight groups at the configuration block crowded the west block, and the
# class table's lease paths through it came out 27 ps slower extracted than on global routes,
# over the wire fit's limit; four keep it at 19.9 ps.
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
  cfg {^u_cfg\.} 4
  flag {^u_flag_arb\.} 2
}
set spare_distance 40.0
set spare_tie_loads 8

# hold repair
# Every stage that repairs hold mends it first by the change of least setup cost, and the outputs
# get their hold at the tree stage, as in the 850 MHz grade. On release 1.1's top, hold repair put
# 2,561 delay cells before the output ports in the global-route and ECO stages.
set hold_mend_stages {place cts groute eco}
set hold_mend_limit 100
set output_hold_allowance 20
set reset_broadcast_kept {^u_reset\.\w+_pipe_\w+\[2\]}
