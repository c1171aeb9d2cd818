# placement
# At 1176 ps setup repair sized the bucket registers from SDFHx1 up to SDFHx4 (1.24 times the
# area) on about 150 more flops than at 1250 ps, and the routed slice came to 52.5%. With sizing
# held to 1.2 times a cell's area those paths take an x2 or x3 flop or a faster threshold voltage,
# inside the SLVT share.
set place_opt_config {-limit_sizing_area 1.2}
