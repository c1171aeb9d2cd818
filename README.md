# Dorsten-ECI

Dorsten-ECI is the endpoint congestion isolation unit of an HPC Ethernet edge
switch, closed on ASAP7 at 800 MHz (release 1.3) and in a faster grade at
850 MHz (release 1.2). For each of the 32 host-facing 200G ports it counts the
packets outstanding to each of 1,024 destinations, averages the delay that
acknowledgments report, flags a destination whose delay and count both pass
programmed limits, and paces requests to flagged destinations with per-port
token buckets while all other traffic passes. The unit `eci` holds eight
identical hardened slices (`eci_slice`) of four ports each, with 80
register-file macros in all, and the shared logic at the top.

![The routed top of release 1.3, eight slices in one row over the band, the west block at the left, M1 to M3 shown](doc/images/eci_r13.png)

The slices' and the other releases' layouts are in [doc/images](doc/images).

## Releases

- Release 1.0.1, commit `bed4d1d` (run 22), release 1.0's layouts with hand-off
  constraints that stand alone, is signed off on `eci_slice` and `eci`.
- Release 1.1, commit `648793e` (run 25), adds `FLAG_MASK` as an ECO on release
  1.0.1's routed top and is signed off with the slice.
- Release 1.2, commit `d075990` (run 32), the 850 MHz grade of release 1.1's
  function, is signed off on `eci_slice_850` and `eci_850`.
- Release 1.3, commit `a7814cf` (run 36), the next base of the 800 MHz
  product, builds release 1.1's function from synthesis with 20,619 fewer
  repair buffers and hold cells over the unit and with spare cells for
  metal-only ECOs, and is signed off on `eci_slice_r13` and `eci_r13`.

## Targets and results

The 800 MHz column gives release 1.3's layouts (run 35, flow of c3eba32),
the 850 MHz column release 1.2's layout C (run 30). Release runs 36 and 32
rebuilt them byte for byte and gave the same figures.

| Target | Limit | 800 MHz product (release 1.3) | 850 MHz grade (release 1.2) | Measured by |
|---|---|---|---|---|
| Core clock `clk`, setup at SS, both modes | 800 or 850 MHz, 0 ps | slice +80.6 ps, top +242.4 ps | slice +86.5 ps, top +140.3 ps | sign-off `slack` |
| Egress clock `egr_clk`, setup at SS | 750 MHz, 0 ps | slice +302.9 ps, top +329.0 ps |  | flow, extracted |
| Scan shift, setup at SS in shift mode | 100 MHz, 0 ps | slice +667.3 ps, top +899.6 ps |  | sign-off `slack`, shift mode |
| Hold at SS and FF, both modes | 0 ps | slice +13.9 ps, top +15.8 ps, at FF | slice +14.4 ps, top +18.1 ps, at FF | sign-off `slack` |
| Uncertainty | setup 35 ps `clk`, 40 ps `egr_clk`; hold 8 ps | held at 3 corners, slice and top |  | sign-off `sdc` |
| Requests: `req_valid`, `req_data` in, `req_ready` out | 500 ps | top in +395.7, +19.7 ps; out +429.8, +31.2 ps |  | own check, per port |
| Grants out | 625 ps | top +285.0, +23.8 ps | top +231.2 ps setup | own check, per port |
| Acknowledgments on `egr_clk`: `ack_valid`, `ack_data` in, `ack_ready` out | 600 ps | top in +321.3, +17.1 ps; out +455.7, +21.4 ps |  | own check, per port |
| Configuration: `cfg_valid`, `cfg_data` in, `cfg_ready` out | 550 ps | top in +243.9, +16.7 ps; out +419.3, +59.6 ps | top +140.3 ps setup | own check, per port |
| Responses: `rsp_valid`, `rsp_data` out, `rsp_ready` in | 550 ps | top out +389.1, +62.9 ps; in +248.8, +16.6 ps | top +160.2 ps setup | own check, per port |
| Ports, worst hold at FF | 0 ps | top +16.6 ps, `rsp_ready` | top +16.5 ps, `scan_out[14]` | own check |
| Port registers' skew about the mean arrival, SS | 62.5 ps `clk`, 66.7 ps `egr_clk` | slice 10.3, 7.6 ps, top 6.5, 2.3 ps |  | sign-off `clocks` |
| Core-clock skew across slices and top, flat | 100 ps | 63.5 ps at SS, 51.9 ps at FF | 76.5 ps at SS, 62.8 ps at FF | own check |
| Flat timing of the unit | 0 ps | setup +67.7 ps, hold +4.2 ps at FF | setup +74.5 ps, hold +3.9 ps at FF | own check |
| SLVT share | 28% | slice 23.6%, top 1.4% | slice 25.0%, top 1.7% | own check |
| Outline | strip of about 6:1, locked | slice 101.088 x 142.560 um, top 889.974 x 157.140 um, 5.7:1 | the same | sign-off `goals` |
| Utilization, routed slice, spares counted | 52% (51.5 to 52.5) | 52.10% | 52.10% | own check |
| Channels between slices | 10 um | 6.048 um |  | own check |
| Pin edges | requests and grants north, acknowledgments south, configuration west | top 1,984 north, 1,170 south, 77 west, the pins of release 1.1 |  | own checks |
| Layers | slice M1 to M6, top M7, power M8 and M9 | slice no net above M6, top no net above M7, supply to M9 |  | sign-off `routing` |
| Static IR, per rail | 1% slice, 2% top | slice 0.43% VDD, 0.50% VSS, top 1.92% VDD, 1.79% VSS | slice 0.46% VDD, 0.53% VSS, top 1.87% VDD, 1.89% VSS | sign-off `ir` |
| Static IR, levels added | 3% per rail | 2.36% VDD, 2.29% VSS | 2.33% VDD, 2.42% VSS | own check |
| Throughput, decision latency | 3.2 or 3.4 G events/s a slice, 5 cycles | 3.2, 4 | 3.401, 4 | bench `workload` |
| RC fit, 1,000 worst endpoints | 25 ps | slice 22.9 ps, top 19.9 ps | slice 21.5 ps, top 16.8 ps | own check |
| Stage margins (90, 60, 25 ps) | drift inside the margin | slice 6 of 6, top 6 of 6 | slice 6 of 6, top 6 of 6 | own check |
| Coverage, lines and branches | 90% | slice 100%, 100%, top 99.35%, 99.43% | slice 100%, 100%, top 99.35%, 99.43% | sign-off `coverage` |
| Mutants caught | 85% of 30, 70% of 20 control | slice 27 of 30, 20 of 20, top 30 of 30, 20 of 20 | the same | sign-off `mutants` |
| DRC and LVS | no error beyond a stock block's | pass, slice and top | pass, slice and top | sign-off `drc`, `lvs` |
| Cells, synthesized | ceiling 75,000 and 36,000 | slice 26,380, top 6,639 of its own |  | sign-off `size` |
| Placed instances | 212,000 estimated for the unit | 268,391 with 3,332 spares; slice 31,918, top 13,047 of its own | | own count |
| Repair buffers and hold cells, unit | recovered at their cause | 46,221 (release 1.1: 66,840) |  | census |
| Spare cells, greatest distance to a group | 40 um (x plus y) | slice 23 groups, 322 cells, 33.1 um; top 54 groups, 756 cells, 30.6 um |  | own check |

Port rows give the worst setup slack at SS, then hold slack at FF, of each
interface at the top by the project's port timing on sign-off's extraction,
against budgets that are the same in ps at both clocks. Release 1.1's figures,
the ECO's among them, are in [Releases](doc/release.rst).

## Open

- `signoff/pending` holds one row, `check-port-timing`, with a reason starting
  `tool:`. Sign-off's port table reads the outputs up to 51.7 ps looser than
  the project's port timing: the grade's grants +283.0 against +231.2 ps,
  release 1.3's +331.6 against +285.0 ps. The own check stands in.
- Three of the slice's 30 mutants survive sign-off's draw at both clocks. Two
  are caught only by `make check-table-pins`, one only from a four-state start.
- The top's wire fit is sensitive to small layout changes: release 1.3's moved
  between 19.9 and 31.3 ps over four trials (run 33), the grade's between 16.8
  and 26.2 ps (run 30). It also depends on the reference register of its
  sessions (release 1.1: 27.9 ps with each session's own, 13.0 ps with the
  extraction's).
- Release 1.3's top ends the router's repair against crosstalk, which no limit
  asks for, and neither the flow nor sign-off analyses crosstalk.
- Flat hold at FF is thin: +4.2 ps on release 1.3 and +3.9 ps on the grade.
- The slice keeps 1,112 hold cells on scan inputs fed straight by the
  neighbouring flop (release 1.3), which stitching by clock-tree leaf would
  remove; that was not tried.
- The patched synthesis is proved equal only from reset, and the bench's check
  of flags sent well before a mask write is not exercised.
- The register files have typical timing only, and the flow's stages time the
  router's extraction, not sign-off's.
- The drop and the unit's 507.3 mW rest on sign-off's register-file power,
  above the specification's (152.5 mW for the block, run 21).

The details are in [Releases](doc/release.rst).

## Use

`.ci/run` runs the test command, `make ci`, with an empty HOME. On a7814cf it
passed all 15 steps in 20 minutes with `CI_JOBS=4`, beside the release run
(run 36).

| Command | What it does |
|---|---|
| `make ci` | the test command: function, coverage and mutants, the bench of the patched copy, the table-enable bench, the slice flow through global placement, equivalence of the placed slice and of the patched top's synthesis, and early sign-off of both levels; for the 850 MHz grade its lock, design and bench, its RTL proof and early sign-off of both levels; for release 1.3 its RTL proof and early sign-off of both levels |
| `make slice`, `make top` | the slice from synthesis to GDS and its views, then the top on the slice's views |
| `make checks` | the project's own checks (scan shift, four-state reset, flat timing, skew, utilization, channels, SLVT, IR split, table enables, port timing). `make check-port-timing` alone times every port of both levels and modes, setup at SS and hold at FF, on sign-off's extraction |
| `make signoff` | release 1.0.1's levels, the release 1.1 ECO, the 850 MHz grade's levels and release 1.3's levels from a clean checkout, each held to its release's DEF checksums, with `signoff run` and the own checks on the slice, the ECO'd top, the grade and release 1.3 (`make signoff-850` and `make signoff-r13` for one alone); the last lines name every own check that failed, and `SIGNOFF_RECORD=--record` writes `runs/signoff.csv` |
| `make GRADE=850 slice top checks` | the 850 MHz grade's levels and own checks, in `build/850` (`GRADE=r13` for release 1.3's, in `build/r13`, with `check-spares`) |
| `make instance-census` | repair buffers and hold cells by step and cause, release 1.1 against release 1.3 |
| `make eco` | the release 1.1 ECO: the patched copy (`make eco-sources`), its synthesis, and the ECO stage on the routed top into `build/eco` |
| `make handoff` | the hand-off views of the slice and the ECO'd top (`HANDOFF_TOP=eci` for release 1.0.1's top, `GRADE=850` or `GRADE=r13` for the grade's or release 1.3's into `build/850/handoff` or `build/r13/handoff`) with their manifest, and their check |
| `make ir-spec-power` | sign-off's power and drop checks with the register files at the specification's 1.5 and 0.8 mW alone |
| `make rc-fit`, `make check-rc-fit`, `make check-margins` | the wire rc fit, its check, and the stage margins against their drift |
| `make check-cases` | every own check on its bad input in `tests/cases/` |
| `make images` | the pictures in `doc/images`, from the routed levels |

`build/` is a cache. A stage reruns when the content of its inputs changes.

## Tools

The project's sign-off is the machine's `signoff` command, a tool the project
needs. Only SIGNOFF PASS at every level, with the project's own checks
passing, signs the block off. The flow needs the four tools named in
[tools/](tools/README.rst), which holds everything specific to them, and
OpenROAD, Verilator, Yosys, KLayout, the Z3 solver (for the ECO's patch
derivation), GNU patch, ImageMagick (for `make images`) and the ASAP7 platform
of OpenROAD-flow-scripts (`$FLOW_HOME`).

## Documents

- [Interface](doc/interface.rst): ports, registers, packets, resets
- [Plan](doc/plan.rst) and [Constraints](doc/constraints.rst): structure, pipelines, clocking, sizes, modes, port budgets
- [Floorplan](doc/floorplan.rst) and [Top floorplan](doc/top_floorplan.rst): outlines, grids, pins, clock trees
- [Checks](doc/checks.rst) and [RC fit and stage margins](doc/rc_fit.rst): the project's own checks
- [Design review](doc/design_review.rst) and [Integration notes](doc/integration.rst)
- [Releases 1.0 to 1.3](doc/release.rst) and the [850 MHz grade](doc/grade_850.rst)
- [Runs](runs/table.rst): the run table and the records of the runs that decided something
- [Tools](tools/README.rst): the synthesis, place-and-route, simulation and equivalence tools, their versions and steps
