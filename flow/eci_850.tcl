# power grid
# With each slice at its grade power the M8 pairs of release 1.1 (1.6 um at 5.4 um) left VDD at
# 2.04% under u_slice7. The M9 straps are the supply pins and stay, so M8 takes more metal:
# 1.8 um straps at a 5.6 um pitch keep the 1.0 um spacing that straps over 1 um wide need, and
# stay under the 1.805 um width above which a via needs two cuts nearby.
set m8_width 1.8
set m8_pitch 5.6

# global route
# The grade's worst top path was the reset broadcast along the band, 800 um in 15 buffers, whose
# extracted delay came out 110 ps over the global-route estimate: the band's packed M4 and M6
# wires couple more than the per-layer rc holds. Long band nets at twice the spacing brought the
# wire fit to 21.4 ps.
set band_net_spacing *2

# hold repair
# The global-route stage mended hold misses of 1 to 18 ps at the grants and at scan_out[34]
# with two or three delay cells each, up to 205 ps at SS, which took the grants to +89.3 ps and
# the egress path to scan_out[34] 93.3 ps below the tree stage's figure. Every stage that repairs
# hold mends it first by the change of least setup cost, and the output ports get their hold at
# the tree stage.
set hold_mend_stages {place cts groute eco}
set hold_mend_limit 100
set output_hold_allowance 20

# In run 30 the reset broadcast's far end lost 400 ps on egr_clk in the global-route stage's
# electrical repair, which sized its buffers down and split its wires with small buffers though
# no limit was broken on the global routes, so its nets and buffers are kept as placed there.
set reset_broadcast_kept {^u_reset\.\w+_pipe_\w+\[2\]}
