# placement
# At 1176 ps setup repair sized the bucket registers from SDFHx1 up to SDFHx4 (1.24 times the
# area) on about 150 more flops than at 1250 ps, and the routed slice came to 52.5%. With sizing
# held to 1.2 times a cell's area those paths take an x2 or x3 flop or a faster threshold voltage,
# inside the SLVT share.
set place_opt_config {-limit_sizing_area 1.2}

# hold repair
# After routing, extraction read 28 ends 0.1 to 1.1 ps under the 15 ps floor, and hold repair
# mended them with 780 buffers, among them an HB1xp67 and an HB3xp67 on scan_in[4] that took
# 38.3 ps from the worst egress path. Every stage that repairs hold mends it first by the change
# of least setup cost.
set hold_mend_stages {place cts route eco}
set hold_mend_limit 10
