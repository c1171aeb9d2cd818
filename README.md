# Dorsten-ECI

Dorsten-ECI is the endpoint congestion isolation unit of an HPC Ethernet edge
switch, built on ASAP7 at 800 MHz. For each of the 32 host-facing 200G ports
it counts the packets outstanding to each of 1,024 destinations, averages the
delay that acknowledgments report, flags a destination whose delay and count
both pass programmed limits, and paces requests to flagged destinations with
per-port token buckets while all other traffic passes. The unit `eci` holds
eight identical hardened slices (`eci_slice`) of four ports each, with 80
register-file macros in all, and the shared logic at the top.

![The routed top, eight slices in one row over the band](doc/images/eci.png)

## Status

**Both levels give SIGNOFF PASS from a clean checkout, but the block is not
signed off:** two of the project's own checks still fail (the top's wire rc
fit and two stage drifts of the slice), as listed below. The figures come
from `make signoff` on a fresh clone of commit `4f96f91` on 2026-12-20 (run
16 in `runs/`), which rebuilt both levels from their sources and ran the
sign-off command on each; the wire fit and margins come from the same run.
The RTL is frozen at commit f05fffe: later RTL changes need a reason from a
report, a review or a failing test.

| Target | Limit | Slice `eci_slice` | Top `eci` | Measured by |
|---|---|---|---|---|
| Core clock at SS, setup | 800 MHz | +73.6 ps | +159.9 ps | sign-off `slack` |
| Egress clock at SS, setup | 750 MHz | +285.2 ps | +309.0 ps | flow, extracted |
| Hold at SS and FF | 0 ps | +16.4 ps | +8.3 ps | sign-off `slack` |
| Flat timing, slices and top | 0 ps | setup +63.5, hold +14.2 ps at FF | | own check |
| Core-clock skew, flat | 100 ps | 65.5 ps at SS, 54.2 ps at FF | | own check |
| Utilization, routed slice | 52% | 52.06% | | own check |
| Channels between slices | 10 um | | 6.048 um | own check |
| SLVT share | 28% | 21.6% | 0.8% | own check |
| Static IR, per rail | 1% slice, 2% top | 0.43% VDD, 0.50% VSS | 1.91% VDD, 1.80% VSS | sign-off `ir` |
| Throughput | 3.2 G events/s | 3.2 | | bench `workload` |
| Decision latency | 5 cycles | 4 | | bench `workload` |
| RC fit, 1,000 worst endpoints | 25 ps | 19.9 ps | 26.0 ps (miss) | own check |
| Stage margins met | drift inside margin | 4 of 6 drifts inside (miss) | 6 of 6 | own check |
| Mutants caught | 85% of 30 | 27 of 30 | 29 of 30 | sign-off `mutants` |
| DRC and LVS | no error beyond a stock block's | pass | pass | sign-off `drc`, `lvs` |
| Router violations | 0 | 0 | 0 | flow; sign-off `routing` |
| Outline | strip of about 6:1 | 101.088 x 142.560 um | 889.974 x 157.140 um (5.7:1) | layout |
| Cells | 25,000 and 12,000 planned | 26,380 synthesized | 6,536 synthesized, of its own | sign-off `size` |

Closed: sign-off of both levels in both modes (DRC, LVS, bench, gate-level
simulation, coverage, mutants, equivalence and RTL match, crossings,
structure, timing at both corners, electrical, grid, IR and routing), and
the project's own checks of scan shift, four-state reset, flat timing, skew,
utilization, channels, pin edges, SLVT and the IR split between the levels
(2.34% and 2.30% of the chip's 3%).

Open, each with its figure in `signoff/pending`:

- The wire rc fit on the top: 26.0 ps against 25 ps, one endpoint over (the
  response bus that is ORed along the band). The slice meets it at 19.9 ps.
  Two refits did better on the layouts they were fitted on and worse on the
  layouts built with them (`runs/13-wire-fit-and-margins.rst`).
- The stage margins: on `egr_clk` the slice loses 143.8 ps from placement
  (margin 90) and 26.5 ps from routing (margin 25), with 285 ps of slack at
  the end. The worst path is an acknowledgment input: after the tree it gains
  hold buffers (about 77 ps) and 35 ps of clock skew that placement does not
  see, and the ECO stage's port buffer drives 16.7 fF to a FIFO write register
  65 to 90 um from its pin, where the plan puts it next to the pin. A trial
  that held those registers under their pins removed the routing drift but not
  the placement drift, and grew the slice to 52.69%.
- Three of the slice's mutants survive (a reset path that only a start from
  unknown flops uses, and two register-file read enables held high while
  idle). The draw passes at 27 of 30.
- The flow's own drop estimate spreads a slice's current over its pins and
  reads 1.28% where sign-off reads 1.91%, so only the sign-off figure counts.

CI (`.ci/run`, which calls `make ci`, with an empty HOME) passed in 10.5
minutes on this machine at its default of 14 jobs on commit 02ae2e8; the
bench now builds in under two minutes.

The sign-off command (`signoff`, installed on the machine) is the project's
sign-off; only SIGNOFF PASS at every level with the project's own checks
passing signs the block off.

## Use

The repository builds from its own checkout with the tools installed on the
machine: the sign-off command `signoff`, the four tools named in
[tools/README.rst](tools/README.rst), OpenROAD, Verilator, Yosys, KLayout and
ImageMagick (for `make images`), and the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME`).

| Command | What it does |
|---|---|
| `make ci` | the test command: function, coverage and mutants, the slice flow through global placement, equivalence of the placed slice, and early sign-off of both levels |
| `make slice` | the slice from synthesis to GDS and its views |
| `make top` | the top on the slice's views, to GDS |
| `make checks` | the project's own checks (scan shift, four-state reset, flat timing, skew, utilization, channels, SLVT, IR split) |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` on each level and the own checks; `SIGNOFF_RECORD=--record` writes `runs/signoff.csv` |
| `make handoff` | the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) |
| `make rc-fit`, `make check-rc-fit`, `make check-margins` | the wire rc fit, its check, and the stage margins against their drift |
| `make images` | the README's pictures, from the routed levels |

`build/` is a cache. A stage reruns when the content of its inputs changes.

## Documents

- [Interface](doc/interface.rst): ports, registers, packets, resets
- [Plan](doc/plan.rst): structure, pipelines, clocking, sizes
- [Floorplan](doc/floorplan.rst) and [Top floorplan](doc/top_floorplan.rst): outlines, grids, pins, clock trees
- [Constraints](doc/constraints.rst): modes, clocks and port budgets
- [Checks](doc/checks.rst): the project's own checks
- [RC fit and stage margins](doc/rc_fit.rst)
- [Design review](doc/design_review.rst): findings and their cover
- [Integration notes](doc/integration.rst)
- [Runs](runs/table.rst): the run table and the records of the runs that decided something
- [Tools](tools/README.rst): the synthesis, place-and-route, simulation and equivalence tools, their versions and steps
