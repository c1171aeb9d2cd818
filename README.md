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

**Not signed off.** The figures below come from the layouts built at commit
`f57499c` on 2026-12-20 (slice run of `make slice`, top run of `make top`)
and from the sign-off runs named in each row; `runs/` holds the records.
The RTL is frozen at commit f05fffe: later RTL changes need a reason from a
report, a review or a failing test.

| Target | Limit | Slice `eci_slice` | Top `eci` | Measured by |
|---|---|---|---|---|
| Core clock at SS, setup | 800 MHz | +31.1 ps | +109.5 ps | flow, extracted |
| Egress clock at SS, setup | 750 MHz | +313.0 ps | +287.4 ps | flow, extracted |
| Hold at SS and FF | 0 ps | +17.1 ps | +10.1 ps | flow, extracted |
| Flat timing, slices and top | 0 ps | setup +31.1, hold +4.2 ps at FF | | own check |
| Core-clock skew, flat | 100 ps | 60.8 ps at SS, 52.0 ps at FF | | own check |
| Utilization, routed slice | 52% | 52.13% | | own check |
| Channels between slices | 10 um | | 6.048 um | own check |
| SLVT share | 28% | 18.4% | 0.6% | own check |
| Static IR, per rail | 1% slice, 2% top | 0.43% VDD, 0.50% VSS | 2.19% VDD, 2.10% VSS (miss) | sign-off `ir` |
| Throughput | 3.2 G events/s | 3.2 | | bench `workload` |
| Decision latency | 5 cycles | 4 | | bench `workload` |
| RC fit, 1,000 worst endpoints | 25 ps | 47.5 ps (miss) | 49.7 ps (miss) | own check |
| Stage margins met | drift inside margin | 4 of 6 drifts over (miss) | 3 of 6 over (miss) | own check |
| Mutants caught | 85% of 30 | 24 of 30 (miss) | 27 of 30 | sign-off `mutants` |
| Router violations | 0 | 0 | 0 | flow; sign-off `routing` |
| Outline | strip of about 6:1 | 101.088 x 142.560 um | 889.974 x 157.140 um (5.7:1) | layout |
| Cells | 25,000 and 12,000 planned | 26,034 synthesized | 6,536 synthesized, of its own | sign-off `size` |

Closed: the bench with its throughput and latency figures, coverage, the
top's mutants (28 of 30), equivalence and RTL match, crossings, structure,
timing at both corners in both modes, electrical, routing and LVS, and the
project's own checks of scan shift, four-state reset, flat timing, skew,
utilization, channels, pin edges, SLVT and the IR split between the levels.

Open, each with its figure in `signoff/pending`:

- The slice's mutant draw: 24 of 30 caught, 26 needed.
- The top's static IR drop: 2.19% on VDD and 2.10% on VSS against its 2%
  share; the two levels add to 2.62% and 2.60%, inside the chip's 3%.
- The RC fit: 47.5 ps on the slice and 49.7 ps on the top against 25 ps on
  the frozen layouts; it met 23.5 and 20.6 ps on the layouts it was fitted
  on.
- The stage margins: on `clk`, the slice's placement loses 65.8 ps against
  its 60 ps margin; on `egr_clk`, which keeps about 300 ps of slack, most
  stages lose more than their margin.
- The whole sign-off runs: the slice's run on the frozen layout (-j 8,
  started 20:08) had passed 26 checks when this commit landed, DRC, LVS,
  bench, coverage, power and IR (0.43% and 0.50%) among them; mutants failed
  at 24 of 30 as listed, and the gate-level check was still running. The top
  has had partial runs only (17 checks, IR the one failure), because its
  `levels` check waits for the slice's whole run; its DRC and LVS have not
  been run.
- CI takes longer than its 20-minute aim: a Verilator build of the grown
  testbench takes about 20 minutes, and CI builds it for the bench, coverage
  and mutant checks of both levels.

The sign-off command (`signoff`, installed on the machine) is the project's
sign-off; only SIGNOFF PASS at every level signs the block off.

## Use

The repository builds from its own checkout with the tools installed on the
machine: the sign-off command `signoff`, the four tools named in
[tools/README.rst](tools/README.rst), OpenROAD, Verilator, Yosys and KLayout,
and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`).

| Command | What it does |
|---|---|
| `make ci` | the test command: function, coverage and mutants, the slice flow through global placement, equivalence of the placed slice, and early sign-off of both levels |
| `make slice` | the slice from synthesis to GDS and its views |
| `make top` | the top on the slice's views, to GDS |
| `make checks` | the project's own checks (scan shift, four-state reset, flat timing, skew, utilization, channels, SLVT, IR split) |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` on each level and the own checks |
| `make handoff` | the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) |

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
