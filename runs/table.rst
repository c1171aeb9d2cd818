Runs
====

Each row is a run that decided something; its record is beside this table.
Slack is the worst over the clocks, setup at SS and hold at FF, in ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - 01 trial synthesis
     - 7269f03
     - slice, top
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 18,335 and 5,835 cells
   * - 02 slice placement
     - 44d173f
     - slice (8 buckets)
     - placement
     - +84.4
     - 0
     - -
     - 2% of die over 100%
     - -
     - 100 x 118 um, 49.9%
   * - 03 band sizing
     - 44d173f
     - top (stand-in slice)
     - global route
     - -91 (placed)
     - -
     - +51 (SS)
     - 0
     - -
     - 880 x 149 um
   * - 05 slice first pass
     - d9e6201
     - slice
     - GDS
     - +70.7
     - 0
     - +8.3
     - 0
     - 0
     - 101.1 x 142.6 um, 51.4%
   * - 06 top first pass
     - d1a3da7
     - top
     - GDS
     - +157.0
     - 0
     - +13.6
     - 0
     - 6,583
     - 890.0 x 157.1 um
   * - 07 slice sign-off 1
     - d9e6201
     - slice
     - sign-off
     - +85.1
     - 0
     - +9.6
     - 0
     - 0
     - 14,411 um2, 26,034 cells
   * - 05 slice second pass
     - e9def0c
     - slice
     - GDS
     - +47.0
     - 0
     - +16.9
     - 0
     - 0
     - 101.1 x 143.6 um, 51.58%
   * - 06 top second pass
     - e9def0c
     - top
     - GDS
     - +193.1
     - 0
     - +7.4
     - 0
     - 0
     - 890.0 x 158.2 um
   * - 09 slice, 524 rows
     - 82e1281
     - slice
     - GDS
     - +31.1
     - 0
     - +17.1
     - 0
     - 0
     - 101.1 x 142.6 um, 52.13%
   * - 09 top, 20 ps hold
     - f57499c
     - top
     - GDS
     - +109.5
     - 0
     - +10.1
     - 0
     - 0
     - 890.0 x 157.1 um, 6,536 cells of its own
   * - 11 top sign-off, partial
     - f57499c
     - top
     - sign-off (17 checks)
     - +111.2
     - 0
     - +10.0
     - 0
     - 0
     - IR 2.19% (miss)
   * - 12 top grid
     - d156d0e
     - top
     - sign-off (5 checks)
     - +181.7
     - 0
     - +16.7
     - 0
     - 0
     - IR 1.91% and 1.80%
   * - 13 wire fits and margins
     - a9255b1
     - slice, top
     - GDS
     - +63.5
     - 0
     - +17.1
     - 0
     - 0
     - 52.06%; rc fit 19.9 and 26.0 ps
   * - 15 top whole sign-off
     - f57499c
     - top
     - sign-off
     - +111.2
     - 0
     - +10.0
     - 0
     - 0
     - IR 2.19% (miss, then pending)
   * - 16 clean checkout
     - 4f96f91
     - slice
     - sign-off, PASS
     - +73.6
     - 0
     - +16.4
     - 0
     - 0
     - 14,411 um2, 26,380 cells, 52.06%
   * - 16 clean checkout
     - 4f96f91
     - top
     - sign-off, PASS
     - +159.9
     - 0
     - +8.3
     - 0
     - 0
     - 139,851 um2, IR 1.91%
   * - 17 table enables and power-up
     - 28e39b0 with the bench changes
     - slice, top
     - bench and mutants
     - -
     - -
     - -
     - -
     - -
     - mutants 27 of 30 and 29 of 30, control 20 of 20
   * - 18 stage drift causes, build 3
     - 28e39b0
     - slice
     - routed, ECO
     - +79.2
     - 0
     - +16.1
     - 0
     - 0
     - 52.26%, fit 10.8 ps
   * - 18 stage drift causes, build 3
     - 28e39b0
     - top
     - routed, ECO
     - +176.5
     - 0
     - +22.7
     - 0
     - 0
     - fit 14.8 ps, flat FF hold +12.7 ps
   * - 19 release 1.0, clean checkout
     - b3ea555
     - slice
     - sign-off, PASS
     - +91.9
     - 0
     - +15.5
     - 0
     - 0
     - 14,411 um2, 26,380 cells, 52.26%
   * - 19 release 1.0, clean checkout
     - b3ea555
     - top
     - sign-off, PASS
     - +179.0
     - 0
     - +21.3
     - 0
     - 0
     - 139,851 um2, IR 1.92%
   * - 20 output reference arrival
     - fd6ef0f
     - top
     - port timing
     - +178.9
     - 0
     - +26.8
     - -
     - -
     - outputs +208.2 and +26.8 ps; sign-off's table +259.9 and +59.5 ps
   * - 21 register-file power
     - 14d783a
     - slice, top
     - power and drop
     - -
     - -
     - -
     - -
     - -
     - 18.7 and 152.5 mW, drop 1.14% VDD, 0.92% VSS
   * - 22 release 1.0.1, clean checkout
     - bed4d1d
     - slice
     - sign-off, PASS
     - +91.9
     - 0
     - +15.5
     - 0
     - 0
     - 14,411 um2, 26,380 cells, 52.26%; DEF equal to run 19's
   * - 22 release 1.0.1, clean checkout
     - bed4d1d
     - top
     - sign-off, PASS
     - +179.0
     - 0
     - +21.3
     - 0
     - 0
     - 139,851 um2, IR 1.92%; DEF equal to run 19's; mutants 30 of 30
   * - 23 flag-mask ECO, layouts 1 to 6
     - working tree, 7857289 to aa1b04f
     - top
     - ECO stage
     - +176.0 to +176.5
     - 0
     - +21.8
     - -
     - 0
     - 71 to 170 cells added; wire fit 26.0 to 30.5 ps, or slew over the limit
   * - 23 flag-mask ECO, layout 7
     - aa1b04f
     - top
     - ECO stage
     - +176.0
     - 0
     - +21.8
     - -
     - 0
     - 71 cells added, 0 removed or moved; wire fit 13.0 ps
   * - 24 ECO'd top, working build
     - aa1b04f
     - top
     - sign-off, PASS
     - +179.1
     - 0
     - +21.3
     - 0
     - 0
     - 139,851 um2, IR 1.92%; 120 nets rerouted; mutants 30 of 30
   * - 25 release 1.1, clean checkout
     - 648793e
     - slice
     - sign-off, PASS
     - +91.9
     - 0
     - +15.5
     - 0
     - 0
     - DEF equal to run 22's
   * - 25 release 1.1, clean checkout
     - 648793e
     - top, ECO'd
     - sign-off, PASS
     - +179.1
     - 0
     - +21.3
     - 0
     - 0
     - DEF equal to run 24's; hand-off of 38 files
   * - 26 grade trial, slice at 1176 ps
     - 155ff87
     - slice
     - finish stage, 8 trials
     - +78.6
     - 0
     - -
     - 0
     - -
     - 52.31% with the grade's settings, 52.62% with release 1.1's
   * - 27 grade top grid
     - 7c08e5a
     - top
     - power and IR, 6 grids
     - -
     - -
     - -
     - 0
     - -
     - drop 2.041% to 1.874% on VDD with M8 at 1.8 um
   * - 28 grade first pass, slice
     - 155ff87
     - slice
     - sign-off, PASS
     - +89.9
     - 0
     - +16.4
     - 0
     - 0
     - 14,411 um2, 52.31%; IR 0.46%; 3.401 G events/s
   * - 28 grade first pass, top A
     - 7c08e5a
     - top
     - sign-off, FAIL (levels)
     - +93.5
     - 0
     - +22.0
     - 0
     - 0
     - IR 1.87% and 1.89%; wire fit 110.0 ps
   * - 28 grade first pass, top B
     - 2192880
     - top
     - sign-off, PASS
     - +93.2
     - 0
     - +22.0
     - 0
     - 0
     - IR 1.87% and 1.89%; wire fit 21.4 ps; margins 10 of 12
   * - 29 grade egr_clk margins, slice hold margin 18 ps (not kept)
     - 2192880 and one setting
     - both
     - finish stage, own checks
     - +80.2 slice, +111.1 top
     - 0
     - +15.8 slice
     - 0
     - 0
     - 52.19%; slice margins 6 of 6, top 4 of 6; wire fit 28.5 and 27.0 ps, FAIL
   * - 29 grade egr_clk margins, routing stage hold margin 18 ps (not kept)
     - 8c58c19 and a routing-stage setting
     - slice
     - finish stage, own checks
     - +78.1
     - 0
     - +17.7
     - 0
     - 0
     - 52.46%; slice margins 5 of 6 (routing egr_clk -44.5 ps); wire fit 16.4 ps
   * - 29 grade egr_clk margins, ECO stage mends only missed ends (not kept)
     - 1ce1a62 and an ECO-stage setting
     - slice
     - finish stage, own checks
     - +78.6
     - 0
     - +15.1
     - 0
     - 0
     - 52.01%; 28 hold buffers in the ECO stage instead of 780; routing egr_clk -38.4 ps; wire fit 17.0 ps
   * - 31 grade grants
     - 2192880 (grade), f934152 (release 1.1)
     - top
     - port timing, global-route stage replayed
     - -
     - -
     - -
     - -
     - -
     - grants +87.0 ps on the router's extraction (release 1.1 +199.6); band spacing gave them 2,296 hold cells against 1,903, about 35 ps
   * - 30 grade hold mend, attempts 1 to 7 (not kept)
     - copies of 1f5485a and f934152 with the mend's versions
     - slice, top
     - finish stage, own checks
     - +78.6 (slice), +102.4 to +134.4 (top)
     - 0
     - +15.0 (slice)
     - 0
     - 0
     - top egr_clk margins fail in 1 to 6 from the reset broadcast and the old hold repair; wire fits 26.5 (slice, 2), 25.9 to 56.0 ps (top)
   * - 30 grade layout C, sign-off
     - afb7c96
     - slice, top
     - sign-off, own checks
     - +86.5 (slice), +140.3 (top)
     - 0
     - +14.4 (slice), +18.1 (top)
     - 0
     - 0
     - 52.10%; SIGNOFF PASS on both; margins 12 of 12; wire fits 21.5 and 16.8 ps; grants +231.2 ps; flat hold +3.9 ps at FF
   * - 32 release 1.2
     - d075990, fresh clone
     - slice, top, both grades
     - make signoff, signoff --release, hand-off
     - +86.5 (grade slice), +140.3 (grade top)
     - 0
     - +14.4, +18.1
     - 0
     - 0
     - every DEF byte for byte; SIGNOFF PASS on eci_slice, eci_eco, eci_slice_850, eci_850; 27 own checks; --release 29 and 30; 38 hand-off files
   * - 33 release 1.3 recovery
     - e753bf6 to c3eba32, working build
     - slice, top, releases 1.0.1 to 1.2 rebuilt
     - census of every stage, ten top trials
     - +67.7 (slice), +240.1 (top), flow extracted
     - 0
     - -
     - 0
     - 0
     - repair buffers and hold cells over the unit 66,840 (release 1.1) to 46,221; wire fits 22.9 and 19.9 ps; margins 12 of 12; 52.10%
   * - 34 grade flat skew
     - 1ce1a62 (layout B), d075990 (layout C), empty build folders
     - slice, top
     - finish stage, flat skew check, four crossed top builds
     - -
     - -
     - -
     - -
     - -
     - every DEF as recorded; flat clk skew 56.6 and 76.5 ps at SS; layout C's west trunk 31 ps slower extracted than at the tree stage; crossed builds 56.9 to 67.9 ps
   * - 35 release 1.3 sign-off
     - c3eba32, working build
     - slice, top
     - sign-off, own checks, hand-off
     - +80.6 (slice), +242.4 (top)
     - 0
     - +13.9 (slice), +15.8 (top)
     - 0
     - 0
     - SIGNOFF PASS eci_slice_r13 (28) and eci_r13 (29) with --record after a first slice run failed on tie nets named as cells; every own check; cell area 4,657.6 and 1,638.0 um2
   * - 36 release 1.3
     - a7814cf, fresh clone
     - slice, top, every release
     - make signoff, signoff --release, hand-off
     - +80.6 (slice 1.3), +242.4 (top 1.3)
     - 0
     - +13.9, +15.8
     - 0
     - 0
     - every DEF byte for byte; SIGNOFF PASS on six configurations; 41 own checks; --release on eci_slice_r13 (29) and eci_r13 (30); 38 hand-off files; CI 15 of 15 in 1,228 s
   * - 37 release 1.4
     - d774441 to 668fee1, working build
     - slice, top, both grades
     - sign-off, own checks, six top trials, three grade attempts
     - +84.5 (slice), +219.6 (top); 850: +63.1, +191.0
     - 0
     - +14.3, +16.1; 850: +14.0, +15.3
     - 0
     - 0
     - SIGNOFF PASS eci_slice_r14 (28), eci_r14 (29), eci_slice_850 (28), eci_850 (29); wire fits 12.6 and 17.2 ps; grade's slice placement margin 87.0 of 90 ps (pending); cell area 4,706.2 and 1,630.2 um2
   * - 38 release 1.4
     - 668fee1, fresh clone
     - slice, top, both grades
     - make signoff, signoff --release, hand-off
     - +84.5 (slice), +219.6 (top); 850: +63.1, +191.0
     - 0
     - +14.3, +16.1; 850: +14.0, +15.3
     - 0
     - 0
     - every DEF byte for byte; SIGNOFF PASS on four configurations; --release on eci_slice_r14 (29) and eci_r14 (30); 26 of 27 own checks, check-margins-850 pending; mutants 27 of 30 in the slice; 38 hand-off files; CI 9 of 9 in 1,410 s
