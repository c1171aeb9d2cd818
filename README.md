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

**The block is signed off at release 1.0.1, commit `bed4d1d`.** `make signoff`
on a fresh clone of that commit, beside the locked limits (run 22 in `runs/`,
2026-12-21), rebuilt both levels from their sources to GDS with final DEF
files equal byte for byte to release 1.0's, gave SIGNOFF PASS on `eci_slice`
(28 checks) and on `eci` (29 checks, the lock and the levels included), and
passed every one of the project's own checks, port timing, the wire fit and
the stage margins included. `signoff run --release` then passed on both levels
from the same build (29 and 30 checks, the record of 18 figures included),
with the project's own `tool:` row in `signoff/pending`. `make handoff` on the
same build gathered 38 files, and its check, which times each of the twelve
hand-off SDC files against the project's constraints, passed. The figures
below come from run 22; where run 19 measured the same figure it was equal.
The RTL is frozen at commit f05fffe and the outline is locked: later changes
need a reason from a report, a review or a failing test.

| Target | Limit | Slice `eci_slice` | Top `eci` | Measured by |
|---|---|---|---|---|
| Core clock `clk`, setup at SS, both modes | 800 MHz, 0 ps | +91.9 ps | +179.0 ps | sign-off `slack` |
| Egress clock `egr_clk`, setup at SS | 750 MHz, 0 ps | +314.5 ps | +305.9 ps | flow, extracted |
| Scan shift, setup at SS in shift mode | 100 MHz, 0 ps | +684.5 ps | +892.9 ps | sign-off `slack`, shift mode |
| Hold at SS and FF, both modes | 0 ps | +15.5 ps (FF) | +21.3 ps (FF) | sign-off `slack` |
| Uncertainty | setup 35 ps `clk`, 40 ps `egr_clk`; hold 8 ps | held at 3 corners | held at 3 corners | sign-off `sdc` |
| Requests: `req_valid`, `req_data` in, `req_ready` out | 500 ps |  | in +342.2, +29.0 ps; out +348.2, +44.8 ps | own check, per port |
| Grants out | 625 ps |  | +208.2, +36.9 ps | own check, per port |
| Acknowledgments on `egr_clk`: `ack_valid`, `ack_data` in, `ack_ready` out | 600 ps |  | in +337.9, +32.9 ps; out +350.6, +26.8 ps | own check, per port |
| Configuration: `cfg_valid`, `cfg_data` in, `cfg_ready` out | 550 ps |  | in +188.1, +51.5 ps; out +410.9, +62.3 ps | own check, per port |
| Responses: `rsp_valid`, `rsp_data` out, `rsp_ready` in | 550 ps |  | out +381.3, +48.9 ps; in +178.9, +55.3 ps | own check, per port |
| Port registers' skew about the mean arrival, SS | 62.5 ps `clk`, 66.7 ps `egr_clk` | 9.7 ps, 4.1 ps | 5.1 ps, 2.4 ps | sign-off `clocks` |
| Core-clock skew across slices and top, flat | 100 ps | 58.1 ps at SS, 48.1 ps at FF |  | own check |
| Flat timing of the unit | 0 ps | setup +79.2, hold +12.7 ps at FF |  | own check |
| SLVT share | 28% | 23.5% | 1.2% | own check |
| Outline | strip of about 6:1, locked | 101.088 x 142.560 um | 889.974 x 157.140 um (5.7:1) | sign-off `goals` |
| Utilization, routed slice | 52% | 52.26% |  | own check |
| Channels between slices | 10 um |  | 6.048 um | own check |
| Pin edges | requests and grants north, acknowledgments south, configuration west | as planned | 1,984 north, 1,170 south, 77 west | own checks |
| Layers | slice M1 to M6, top M7, power M8 and M9 | no net above M6 | no net above M7, supply to M9 | sign-off `routing` |
| Static IR, per rail | 1% slice, 2% top | 0.43% VDD, 0.50% VSS | 1.92% VDD, 1.79% VSS | sign-off `ir` |
| Static IR, levels added | 3% per rail | 2.35% VDD, 2.29% VSS |  | own check |
| Throughput | 3.2 G events/s a slice | 3.2 |  | bench `workload` |
| Decision latency | 5 cycles | 4 |  | bench `workload` |
| RC fit, 1,000 worst endpoints | 25 ps | 10.8 ps | 14.8 ps | own check |
| Stage margins (90, 60, 25 ps) | drift inside the margin | 6 of 6 | 6 of 6 | own check |
| Mutants caught | 85% of 30 | 27 of 30 | 30 of 30 | sign-off `mutants` |
| DRC and LVS | no error beyond a stock block's | pass | pass | sign-off `drc`, `lvs` |
| Cells, synthesized | ceiling 75,000 and 36,000 | 26,380 | 6,536 of its own | sign-off `size` |
| Placed instances | 212,000 estimated for the unit | 33,304 and 10 macros | 16,370 of its own; 282,802 and 80 macros in the unit | `make instance-counts` |

The port rows give the worst setup slack at SS and hold slack at FF of each
interface at the top, from the project's port timing (`make
check-port-timing`) in run 22, on sign-off's extraction, with each output
budget's reference register taken as a capture clock. The sign-off command's
table of every port reads the outputs up to 51.7 ps looser, because it takes
that register's late arrival for setup and its early one for hold without
shared-path credit (run 20); that is listed as open, with a reason starting
`tool:`, and the own check stands in. The `egr_clk` row is the flow's own
extracted timing of the same layout, which the sign-off's `slack` check
covers within its worst figures.

Closed: every target above, the sign-off of both levels in both modes (bench,
gate-level simulation, coverage, mutants, equivalence and RTL match,
crossings, structure, timing at both corners, electrical, grid, IR, routing,
DRC, LVS, goals and levels), and the project's own checks of scan shift,
four-state reset, flat timing, skew, utilization, channels, pin edges, SLVT,
the IR split, the register files' enables, port timing, the hand-off and
its constraints, the wire fit and the stage margins.

Open: one row of `signoff/pending`, `check-port-timing`, whose reason starts
with `tool:`. The sign-off command's per-port table counts output budgets
from the reference register on the data path's side, which reads outputs up
to 51.7 ps looser than a capture-clock treatment; the sign-off verdict does
not depend on that row, and the project's own port timing stands in for the
port figures.

Known weaknesses, none of which fails a check:

- Three of the slice's 30 mutants survive the sign-off's draw (27 of 30
  passes). Two hold a register file's read enable high while idle and change
  no output; the project's own bench build with a checker at the register
  file pins (`make check-table-pins`) catches both, but the sign-off bench may
  not look inside the unit. The third cuts the long-reset path of one
  acknowledgment FIFO and shows only from a four-state start from unknown
  flops, which the sign-off's mutant runs do not make. The top's 30 mutants
  are all caught since the bench's `classchg` run fills slice 0's local
  entries with destinations one bit apart.
- The top's wire fit keeps 10.2 ps to its 25 ps bound, about the variation of
  one endpoint between builds, so a new layout must be checked again.
- The register files have typical timing only, so slow and fast figures that
  involve them are estimates, derated 10% by sign-off.
- The flow's own stages time the router's extraction, against which
  sign-off's median net has 9% less capacitance and 8% more resistance
  (run 20); the wire fit and the stage margins are measured against the
  router's.
- The drop and the unit's 507.3 mW rest on sign-off's register-file power,
  about 4.4 mW a macro from the register files' timing view plus the
  specification's 1.5 or 0.8 mW. At the specification's figures alone the
  block draws 152.5 mW and the levels' drops add to 1.14% on `VDD` (run 21);
  the grid stays sized for the larger figure.

CI (`.ci/run`, which calls `make ci`, with an empty HOME) passed all eight
steps in 22 minutes on bed4d1d with `CI_JOBS=6`, beside the release build of
run 22, and in 12 minutes on f85bdab at its default of 14 jobs on an idle
machine.

The sign-off command (`signoff`, installed on the machine) is the project's
sign-off; only SIGNOFF PASS at every level with the project's own checks
passing signs the block off. The hand-offs of releases 1.0 and 1.0.1 and how
to rebuild them are in [Releases](doc/release.rst).

## Use

The repository builds from its own checkout with the tools installed on the
machine: the sign-off command `signoff`, the four tools named in
[tools/README.rst](tools/README.rst), OpenROAD, Verilator, Yosys, KLayout and
ImageMagick (for `make images`), and the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME`).

| Command | What it does |
|---|---|
| `make ci` | the test command: function, coverage and mutants, the table-enable bench, the slice flow through global placement, equivalence of the placed slice, and early sign-off of both levels |
| `make slice` | the slice from synthesis to GDS and its views |
| `make top` | the top on the slice's views, to GDS |
| `make checks` | the project's own checks (scan shift, four-state reset, flat timing, skew, utilization, channels, SLVT, IR split, table enables, port timing) |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` on each level and the own checks; `SIGNOFF_RECORD=--record` writes `runs/signoff.csv` |
| `make handoff` | the hand-off views of both levels (GDS, LEF, DEF, Liberty of both modes at three corners, netlist, sign-off's SPEF, an SDC per mode and corner that stands alone) with their manifest, and the check that times each SDC against the project's constraints |
| `make check-port-timing` | every port of both levels and modes, setup at SS and hold at FF, on sign-off's extraction (part of `make checks`) |
| `make ir-spec-power` | sign-off's power and drop checks again with the register files at the specification's 1.5 and 0.8 mW alone |
| `make rc-fit`, `make check-rc-fit`, `make check-margins` | the wire rc fit, its check, and the stage margins against their drift |
| `make check-cases` | every own check on its bad input in `tests/cases/` |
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
- [Releases 1.0 and 1.0.1](doc/release.rst)
- [Runs](runs/table.rst): the run table and the records of the runs that decided something
- [Tools](tools/README.rst): the synthesis, place-and-route, simulation and equivalence tools, their versions and steps
