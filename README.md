# Dorsten-ECI

Dorsten-ECI is the endpoint congestion isolation unit of an HPC Ethernet edge
switch, closed on ASAP7 at 800 MHz and in a faster grade at 850 MHz (release
1.4 for both). For each of the 32 host-facing 200G ports it counts the
packets outstanding to each of 1,024 destinations, averages the delay that
acknowledgments report, flags a destination whose delay and count both pass
programmed limits, and paces requests to flagged destinations with per-port
token buckets while all other traffic passes. The unit `eci` holds eight
identical hardened slices (`eci_slice`) of four ports each, with 80
register-file macros in all, and the shared logic at the top.

![The routed top of release 1.4, eight slices in one row over the band, the west block at the left, M1 to M3 shown](doc/images/eci_r14.png)

The slices' and the other releases' layouts are in [doc/images](doc/images).

## Releases

- Release 1.4, the delivered function of both grades, mends two faults of
  release 1.3 and the grade: a core reset shorter than the slices' drain left
  flag requests in the class table, and a `BURST` or `RATE` write let a
  bucket at its cap take the new cap at once. Both levels of both grades are
  built again from synthesis (`GRADE=r14` at 800 MHz, `GRADE=850`) and signed
  off on `eci_slice_r14`, `eci_r14`, `eci_slice_850` and `eci_850`. The
  figures below are from run 37 (working build of 668fee1), repeated by the
  release run on a fresh clone of 668fee1 (run 38).
- Release 1.3, commit `a7814cf` (run 36), release 1.2, commit `d075990` (run
  32), release 1.1, commit `648793e` (run 25), and release 1.0.1, commit
  `bed4d1d` (run 22), carry the two faults. Their layouts, release 1.1's ECO
  on release 1.0.1's top among them, are rebuilt byte for byte by `make
  signoff` at commit `6f58fc4`. The ECO's scripts and patches stay in the
  tree outside `make signoff` and CI (`make eco`, `make signoff-1.1`).

## Targets and results

Both columns are release 1.4 (run 37, flow of 668fee1).

| Target | Limit | 800 MHz product | 850 MHz grade | Measured by |
|---|---|---|---|---|
| Core clock `clk`, setup at SS, both modes | 800 or 850 MHz, 0 ps | slice +84.5 ps, top +219.6 ps | slice +63.1 ps, top +191.0 ps | sign-off `slack` |
| Egress clock `egr_clk`, setup at SS | 750 MHz, 0 ps | slice +345.9 ps, top +358.4 ps | slice +359.8 ps, top +360.8 ps | flow, extracted |
| Scan shift, setup at SS in shift mode | 100 MHz, 0 ps | slice +678.4 ps, top +890.6 ps | slice +695.2 ps, top +897.0 ps | sign-off `slack`, shift mode |
| Hold at SS and FF, both modes | 0 ps | slice +14.3 ps, top +16.1 ps, at FF | slice +14.0 ps, top +15.3 ps, at FF | sign-off `slack` |
| Uncertainty | setup 35 ps `clk`, 40 ps `egr_clk`; hold 8 ps | held at 3 corners, slice and top | the same | sign-off `sdc` |
| Requests: `req_valid`, `req_data` in, `req_ready` out | 500 ps | top in +380.8, +25.6 ps; out +439.4, +37.8 ps | top in +340.6, +21.8 ps; out +343.9, +30.4 ps | own check, per port |
| Grants out | 625 ps | top +268.5, +19.7 ps | top +215.6, +16.9 ps | own check, per port |
| Acknowledgments on `egr_clk`: `ack_valid`, `ack_data` in, `ack_ready` out | 600 ps | top in +367.8, +19.6 ps; out +450.0, +21.4 ps | top in +369.6, +36.9 ps; out +456.1, +18.7 ps | own check, per port |
| Configuration: `cfg_valid`, `cfg_data` in, `cfg_ready` out | 550 ps | top in +219.2, +18.3 ps; out +450.0, +54.4 ps | top in +190.9, +18.3 ps; out +373.6, +59.6 ps | own check, per port |
| Responses: `rsp_valid`, `rsp_data` out, `rsp_ready` in | 550 ps | top out +433.6, +43.1 ps; in +231.4, +20.2 ps | top out +342.3, +53.4 ps; in +221.5, +27.4 ps | own check, per port |
| Port registers' skew about the mean arrival, SS | 62.5 ps `clk` (58.8 at 850 MHz), 66.7 ps `egr_clk` | slice 9.3, 11.2 ps, top 9.0, 3.9 ps | slice 10.3, 2.5 ps, top 4.7, 3.2 ps | sign-off `clocks` |
| Core-clock skew across slices and top, flat | 100 ps | 65.2 ps at SS, 40.8 ps at FF | 58.8 ps at SS, 54.2 ps at FF | own check |
| Flat timing of the unit | 0 ps | setup +72.6 ps, hold +9.7 ps at FF | setup +51.5 ps, hold +6.8 ps at FF | own check |
| SLVT share | 28% | slice 26.5%, top 2.2% | slice 27.6%, top 1.5% | own check |
| Outline | strip of about 6:1, locked | slice 101.088 x 142.560 um, top 889.974 x 157.140 um, 5.7:1 | the same | sign-off `goals` |
| Utilization, routed slice, spares counted | 52% (51.5 to 52.5) | 52.45% | 52.03% | own check |
| Channels between slices | 10 um | 6.048 um | 6.048 um | own check |
| Pin edges | requests and grants north, acknowledgments south, configuration west | top 1,984 north, 1,170 south, 77 west; north and south pins moved along their edges from release 1.1's places | the same | own checks |
| Layers | slice M1 to M6, top M7, power M8 and M9 | slice no net above M6, top no net above M7, supply to M9 | the same | sign-off `routing` |
| Static IR, per rail | 1% slice, 2% top | slice 0.43% VDD, 0.50% VSS, top 1.91% VDD, 1.78% VSS | slice 0.48% VDD, 0.53% VSS, top 1.86% VDD, 1.88% VSS | sign-off `ir` |
| Static IR, levels added | 3% per rail | 2.35% VDD, 2.28% VSS | 2.34% VDD, 2.42% VSS | own check |
| Throughput, decision latency | 3.2 or 3.4 G events/s a slice, 5 cycles | 3.2, 4 | 3.401, 4 | bench `workload` |
| RC fit, 1,000 worst endpoints | 25 ps | slice 12.6 ps, top 17.2 ps | slice 12.7 ps, top 23.2 ps | own check |
| Stage margins (90, 60, 25 ps) | drift inside the margin | slice 6 of 6, top 6 of 6 | slice 5 of 6 (placement 87.0 ps, pending), top 6 of 6 | own check |
| Coverage, lines and branches | 90% | slice 100%, 100%, top 99.36%, 99.45% | the same | sign-off `coverage` |
| Mutants caught | 85% of 30, 70% of 20 control | slice 27 of 30, 20 of 20, top 30 of 30, 20 of 20 | the same | sign-off `mutants` |
| DRC and LVS | no error beyond a stock block's | pass, slice and top | pass, slice and top | sign-off `drc`, `lvs` |
| Cells, synthesized | ceiling 75,000 and 36,000 | slice 26,061, top 6,639 of its own | slice 24,659, top 6,438 | sign-off `size` |
| Placed instances | 212,000 estimated for the unit | 269,013 with 3,332 spares; slice 32,025, top 12,813 of its own | slice 32,081, top 13,376 | sign-off `placement` |
| Repair buffers and hold cells, unit | recovered at their cause | 48,667 (release 1.3: 46,221; release 1.1: 66,840) |  | census |
| Spare cells, greatest distance to a group | 40 um (x plus y) | slice 23 groups, 322 cells, 34.0 um; top 54 groups, 756 cells, 30.7 um |  | own check |

Port rows give the worst setup slack at SS, then hold slack at FF, of each
interface at the top by the project's port timing on sign-off's extraction,
against budgets that are the same in ps at both clocks. The figures of
earlier releases are in [Releases](doc/release.rst). The release run (run 38,
a fresh clone of 668fee1) rebuilt every level byte for byte and gave the same
figures; its mutant counts, on the final bench, are the ones above.

## Open

Release 1.4 at 800 MHz is signed off: SIGNOFF PASS at both levels and every
own check passing in the release run from a clean checkout, and `signoff
run --release` passes on both levels (run 38). The
850 MHz grade is not signed off: both levels pass sign-off and one own check
misses.

- `signoff/pending` holds two rows. `check-margins-850`: the grade's slice
  reaches 87.0 ps on `clk` at its placement stage against a margin of 90 ps.
  Synthesis builds the lanes' delay-sample subtract as a ripple of full
  adders, and three attempts met the margin only by going over the SLVT share
  (32.4%, 29.2%) or the utilization (52.78%). `check-port-timing`, whose
  reason starts `tool:`: sign-off's port table reads the grants of release
  1.4 at +321.6 ps where the project's port timing reads +268.5 ps, and the
  own check stands in.
- Three of the slice's 30 mutants survive sign-off's draw at both grades.
  Two are caught only by `make check-table-pins`, one only from a four-state
  start.
- The top's wire fit depends on small changes: on release 1.3's settings
  release 1.4's top read 83.2 ps with a netlist equal to release 1.3's, which
  read 19.9 ps. Twice the spacing on the band's long nets and two free sites
  beside each west-block cell give 17.2 ps; the grade reads 23.2 ps.
- Release 1.4's top ends the router's repair against crosstalk, which no limit
  asks for, and neither the flow nor sign-off analyses crosstalk.
- Flat hold at FF is thin: +9.7 ps at 800 MHz and +6.8 ps on the grade.
- The slice keeps 1,390 hold cells on scan inputs fed straight by the
  neighbouring flop, 299 more than release 1.3 since the headroom registers
  take clock gates; stitching by clock-tree leaf would remove most of them and
  was not tried. The slice's utilization is 52.45%, 0.05 points under its
  limit.
- The comment in the frozen `eci_cfg` says that the slices leave reset with
  the decoder; after a pulse shorter than their drain their sweep ends up to
  3 cycles after `cfg_ready` rises, which no access can meet.
- Release 1.4's north and south pins are not at release 1.1's places: the
  slice's pins are placed by the router within their lane regions, and the
  new netlist moved 427 of its 505 signal pins, and with them 1,672 of the
  top's 1,984 north and 896 of its 1,170 south pins, by up to 23.2 um. Edges,
  names, layers, shapes, west pins and supply pins are unchanged. A pin plan
  taken from release 1.3's slice, from which the top's pins follow, would
  restore them; it was not done. The chip's top must route to the new places
  ([Integration notes](doc/integration.rst)).
- Each slice's four `clk` chains are of odd length (925 to 929 flops) and
  return the pattern inverted; the integration notes give the chains.
- The top's global-route check counts no overflow that the router reports
  without a layer: release 1.4's top ended global route with 4 tracks of it in
  the band and the grade's with 7, and both routed without a violation.
- The register files have typical timing only, and the flow's stages time the
  router's extraction, not sign-off's.
- The drop and the unit's 505 mW rest on sign-off's register-file power,
  above the specification's (152.5 mW for the block, run 21).

The details are in [Releases](doc/release.rst) and [run 37](runs/37-release-1.4.rst).

## Use

`.ci/run` runs the test command, `make ci`, with an empty HOME. On 668fee1,
from a fresh clone with `CI_JOBS=4` beside the release run (run 38), it passed
all 9 steps in 1,410 s, over the 20-minute aim: the coverage and mutant runs
of the two levels of release 1.4 take 604 and 407 s. It was not timed on an
idle machine.

| Command | What it does |
|---|---|
| `make ci` | the test command. On release 1.4 at 800 MHz: lock, design, bench, coverage and mutants of both levels; kit and synthesis of both levels of both grades; the slice through global placement with the stage's stops; eqcheck of that placed slice against release 1.4's RTL, and of a damaged copy that must fail; early sign-off of the placed slice and the top's netlist. On the 850 MHz grade: lock, design and bench, and early sign-off of both synthesized levels. On the frozen release 1.0.1 sources: the bench with the register files' enables checked at their pins |
| `make GRADE=r14 slice top`, `make GRADE=850 slice top` | a grade's slice from synthesis to GDS and its views, then its top on the slice's views, in `build/r14` or `build/850`; without `GRADE` the frozen release 1.0.1 in `build/` |
| `make GRADE=r14 checks` | the project's own checks (scan shift, four-state reset, flat timing, skew, utilization, channels, SLVT, IR split, table enables, port timing), with `check-spares`, `check-rc-fit` and `check-margins` beside. `make check-port-timing` alone times every port of both levels and modes, setup at SS and hold at FF, on sign-off's extraction |
| `make signoff` | release 1.4's levels at 800 MHz and then the 850 MHz grade's from a clean checkout, each held to its DEF checksums, with `signoff run` and the own checks (`make signoff-r14` and `make signoff-850` for one alone); the last lines name every own check that failed, and `SIGNOFF_RECORD=--record` writes `runs/signoff.csv` |
| `make signoff-1.1`, `make eco` | release 1.0.1's levels and the release 1.1 ECO on its top, which the delivered releases no longer need |
| `make GRADE=r14 handoff` | the hand-off views of release 1.4's slice and top (`GRADE=850` for the grade's) with their manifest, and their check |
| `make instance-census` | repair buffers and hold cells by step and cause, release 1.1 against release 1.4 |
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
- [Releases 1.0 to 1.4](doc/release.rst) and the [850 MHz grade](doc/grade_850.rst)
- [Runs](runs/table.rst): the run table and the records of the runs that decided something
- [Tools](tools/README.rst): the synthesis, place-and-route, simulation and equivalence tools, their versions and steps
