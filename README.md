# Dorsten-ECI

Dorsten-ECI is the endpoint congestion isolation unit of an HPC Ethernet edge
switch, built on ASAP7 at 800 MHz (release 1.1) and in a faster grade at
850 MHz (release 1.2). For each of the 32 host-facing 200G ports
it counts the packets outstanding to each of 1,024 destinations, averages the
delay that acknowledgments report, flags a destination whose delay and count
both pass programmed limits, and paces requests to flagged destinations with
per-port token buckets while all other traffic passes. The unit `eci` holds
eight identical hardened slices (`eci_slice`) of four ports each, with 80
register-file macros in all, and the shared logic at the top.

![The routed top of the 850 MHz grade, eight slices in one row over the band](doc/images/eci_850.png)

## Status

**Release 1.2, commit `d075990`, is the 850 MHz grade of release 1.1's
function, signed off at both levels.**

- Release run (run 32): `make signoff` on a fresh clone of d075990 beside
  the locked limits rebuilt release 1.0.1's DEF files, release 1.1's ECO'd
  top and the grade's two levels byte for byte, gave SIGNOFF PASS on
  `eci_slice` (28 checks), `eci_eco` (30), `eci_slice_850` (28) and
  `eci_850` (29), passed all 27 own checks and left the recorded figures
  unchanged (86 minutes). `signoff run --release` then passed on
  `eci_slice_850` (29 checks) and `eci_850` (30), the record of their
  figures included, and `make GRADE=850 handoff`
  gathered 38 files whose check passed.
- The grade's layout C (run 30) closes the two `egr_clk` stage margins that
  its first full pass missed, by hold repair that mends each miss with the
  change of least setup cost, and takes the grants from +89.3 to +231.2 ps.
- Releases 1.0.1 and 1.1 stay as released (section [Release
  1.1](#release-11)).

A faster grade runs `clk` at 850 MHz (1.176 ns) for switches whose port
schedulers run at that rate. It builds release 1.1's function from synthesis
to sign-off at both levels with `make GRADE=850`, in `build/850`, with its
own constraints, flow settings and sign-off configurations ([850 MHz
grade](doc/grade_850.rst)). Every register, port cycle, outline and M9
supply pin is release 1.1's. The figures below are run 30's, on layout C
built at afb7c96; the release run (run 32) rebuilt the same layouts byte for
byte and gave the same sign-off figures.

| Target | Limit | Slice `eci_slice` | Top `eci` | Measured by |
|---|---|---|---|---|
| Core clock `clk`, setup at SS, both modes | 850 MHz, 0 ps | +86.5 ps | +140.3 ps | sign-off `slack` |
| Hold at SS and FF, both modes | 0 ps | +14.4 ps (FF) | +18.1 ps (FF) | sign-off `slack` |
| Flat timing of the unit | 0 ps | setup +74.5 ps, hold +3.9 ps at FF |  | own check |
| Core-clock skew across slices and top, flat | 100 ps | 76.5 ps at SS, 62.8 ps at FF |  | own check |
| Ports, worst setup slack at SS | budgets as release 1.1 |  | grants +231.2 ps, configuration +140.3 ps, responses +160.2 ps | own check |
| Ports, worst hold slack at FF | 0 ps |  | +16.5 ps (`scan_out[14]`) | own check |
| Static IR, per rail | 1% slice, 2% top | 0.46% VDD, 0.53% VSS | 1.87% VDD, 1.89% VSS | sign-off `ir` |
| Static IR, levels added | 3% per rail | 2.33% VDD, 2.42% VSS |  | own check |
| Throughput | 3.4 G events/s a slice | 3.401 |  | bench `workload` |
| Decision latency | 5 cycles | 4 |  | bench `workload` |
| Utilization, routed slice | 52% (51.5 to 52.5) | 52.10% |  | own check |
| SLVT share | 28% | 25.0% | 1.7% | own check |
| Outline | release 1.1's, locked | 101.088 x 142.560 um | 889.974 x 157.140 um | sign-off `goals` |
| RC fit, 1,000 worst endpoints | 25 ps | 21.5 ps | 16.8 ps | own check |
| Stage margins (90, 60, 25 ps) | drift inside the margin | 6 of 6 | 6 of 6 | own check |
| Coverage, lines and branches | 90% | 100%, 100% | 99.35%, 99.43% | sign-off `coverage` |
| Mutants caught | 85% of 30, 70% of 20 control | 27 of 30, 20 of 20 | 30 of 30, 20 of 20 | sign-off `mutants` |
| DRC and LVS | no error beyond a stock block's | pass | pass | sign-off `drc`, `lvs` |

What the grade changed, each with its reason in the grade's chapter: synthesis
at high effort and sizing held to 1.2 times a cell's area (run 26); M8
straps of 1.8 um on a 5.6 um pitch, which took the top's drop on `VDD` from
2.04% to 1.87% with M9 unchanged (run 27); twice the spacing on long band
nets, which took the top's wire fit from 110.0 to 21.4 ps (run 28); and hold
repair that mends each miss with the change of least setup cost in every
stage of both levels, the outputs' hold put in at the top's tree stage and
the reset broadcast kept as placed at its global route (run 30). That last
change closed the two `egr_clk` stage margins that layout B had missed and
took the grants from +89.3 to +231.2 ps (runs 30 and 31). No logic was
restructured, and the grade's RTL is proved equal to release 1.1's register
by register (`make GRADE=850 equiv-grade-rtl`, in CI).

Open for the grade:

- The port figures are the project's own check. Sign-off's port table reads
  the grants about 52 ps looser (`gnt_pace[10]`, +283.0 against +231.2 ps),
  the fault that the `tool:` row `check-port-timing` describes.
- Flat hold at FF is +3.9 ps, a small margin inside its target, on two top
  inputs (`scan_in[42]`, `cfg_data[7]`) that the hold mend takes to the
  top's 20 ps margin and flat timing reads about 16 ps lower. The
  top's wire fit moved between 16.8 and 26.2 ps across the trials of run 30,
  so it stays sensitive to small changes.
- A make call that builds the slice and then the top hashes the top's
  stages on the slice views that existed when it started, so a later call
  rebuilds the top, to the same layout. `make signoff` builds each level in
  a call of its own and is not affected.
- `make signoff` includes the grade. Its last lines name every own check
  that failed, marked pending or not. It fails when a build or sign-off run
  fails or an own check fails without a row in `signoff/pending`.


### Release 1.1

**The block is signed off at release 1.1, commit `648793e`: the `FLAG_MASK`
register, made as a functional ECO on release 1.0.1's routed top.**

- Release 1.1 adds one top register, `FLAG_MASK`, so that software can keep
  one slice's flags out of the class table without a respin of the slices. The
  frozen RTL, bench and flow are unchanged; the change is a patch in `eco/`
  applied to a copy, and a scripted ECO stage adds it to release 1.0.1's
  routed top as terms beside the frozen logic: 71 cells added, none removed or
  moved, 120 nets rerouted (runs 23 and 24).
- `signoff run signoff/eci_eco.toml` on the ECO'd top gave SIGNOFF PASS
  (30 checks, among them a frozen check against release 1.0.1's routed top and
  goals on the ECO's figures) at commit aa1b04f (run 24), and every one of the
  project's own checks passed on the ECO'd top with the slice. The slice is
  release 1.0.1's, whose sign-off of run 22 stands. `make handoff` gathered
  38 files from the ECO'd top and the slice, and its check passed.
- Release 1.1 from a clean checkout (run 25): `make signoff` on a fresh clone
  of 648793e beside the locked limits rebuilt release 1.0.1's DEF files and
  run 24's ECO'd top byte for byte, gave SIGNOFF PASS on `eci_slice` (28) and
  `eci_eco` (30), and every own check passed; `make handoff` passed with 38
  files. `signoff run --release` then passed on `eci_eco` (31 checks) and
  `eci_slice` (29), the record of their figures included. A first
  start on a61499a was stopped when its ECO'd top differed from run 24's: the
  patch derivation depended on Python's string hashing, which 648793e fixes.
- Release 1.0.1 (run 22): `make signoff` on a fresh clone of `bed4d1d` gave
  SIGNOFF PASS on `eci_slice` (28) and `eci` (29) and every own check passed;
  `signoff run --release` passed on both.

The slice column comes from run 22 and the top column from run 24 (the ECO'd
top), except where a row names another run; run 25, the release run, gave
the same figures.

| Target | Limit | Slice `eci_slice` | Top `eci`, ECO'd | Measured by |
|---|---|---|---|---|
| Core clock `clk`, setup at SS, both modes | 800 MHz, 0 ps | +91.9 ps | +179.1 ps | sign-off `slack` |
| Egress clock `egr_clk`, setup at SS | 750 MHz, 0 ps | +314.5 ps | +305.9 ps | flow, extracted |
| Scan shift, setup at SS in shift mode | 100 MHz, 0 ps | +684.5 ps | +892.8 ps | sign-off `slack`, shift mode |
| Hold at SS and FF, both modes | 0 ps | +15.5 ps (FF) | +21.3 ps (FF) | sign-off `slack` |
| Uncertainty | setup 35 ps `clk`, 40 ps `egr_clk`; hold 8 ps | held at 3 corners | held at 3 corners | sign-off `sdc` |
| Requests: `req_valid`, `req_data` in, `req_ready` out | 500 ps |  | in +342.1, +28.8 ps; out +348.3, +44.4 ps | own check, per port |
| Grants out | 625 ps |  | +208.3, +36.6 ps | own check, per port |
| Acknowledgments on `egr_clk`: `ack_valid`, `ack_data` in, `ack_ready` out | 600 ps |  | in +337.8, +32.9 ps; out +350.6, +26.8 ps | own check, per port |
| Configuration: `cfg_valid`, `cfg_data` in, `cfg_ready` out | 550 ps |  | in +188.0, +51.0 ps; out +410.3, +64.1 ps | own check, per port |
| Responses: `rsp_valid`, `rsp_data` out, `rsp_ready` in | 550 ps |  | out +380.3, +50.6 ps; in +179.1, +54.9 ps | own check, per port |
| Port registers' skew about the mean arrival, SS | 62.5 ps `clk`, 66.7 ps `egr_clk` | 9.7 ps, 4.1 ps | 4.9 ps, 2.4 ps | sign-off `clocks` |
| Core-clock skew across slices and top, flat | 100 ps | 58.3 ps at SS, 48.2 ps at FF |  | own check |
| Flat timing of the unit | 0 ps | setup +79.2, hold +12.8 ps at FF |  | own check |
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
| RC fit, 1,000 worst endpoints | 25 ps | 10.8 ps | 13.0 ps | own check |
| Stage margins (90, 60, 25 ps) | drift inside the margin | 6 of 6 | 6 of 6 | own check |
| Coverage, lines and branches | 90% |  | 99.3%, 99.4% (patched bench) | sign-off `coverage` |
| Mutants caught | 85% of 30, 70% of 20 control | 27 of 30 | 30 of 30, 20 of 20 (patched RTL) | sign-off `mutants` |
| DRC and LVS | no error beyond a stock block's | pass | pass | sign-off `drc`, `lvs` |
| ECO: cells added, removed, moved; nets rerouted | 90, 20, 0; 200 (derived before the first run) |  | 71, 0, 0; 120 | sign-off `frozen`, `goals` |
| Cells, synthesized | ceiling 75,000 and 36,000 | 26,380 | 6,639 of its own (patched) | sign-off `size` |
| Placed instances | 212,000 estimated for the unit | 33,304 and 10 macros | 16,441 of its own | sign-off `placement` |

The port rows give the worst setup slack at SS and hold slack at FF of each
interface at the top, from the project's port timing (`make
check-port-timing`) on sign-off's extraction, with each output budget's
reference register taken as a capture clock. The sign-off command's table
of every port reads the outputs up to 51.7 ps looser, because it takes that
register's late arrival for setup and its early one for hold without
shared-path credit (run 20, read again with version 1.6d in run 24); that is
listed as open, with a reason starting `tool:`, and the own check stands in.
The `egr_clk` row is the flow's own extracted timing of the same layout,
which the sign-off's `slack` check covers within its worst figures.

Closed: every target above, the sign-off of the slice (run 22) and of the
ECO'd top (run 24) in both modes (bench, gate-level simulation, coverage,
mutants, equivalence and RTL match, crossings, structure, the frozen check,
timing at both corners, electrical, grid, IR, routing, DRC, LVS, goals and
levels), the equivalence proof of the patched synthesis against the patched
RTL, and the project's own checks of scan shift, four-state reset, flat
timing, skew, utilization, channels, pin edges, SLVT, the IR split, the
register files' enables, port timing, the hand-off and its constraints, the
wire fit and the stage margins.

Open:

- One row of `signoff/pending`, `check-port-timing`, whose reason starts with
  `tool:`. The sign-off command's per-port table counts output budgets from
  the reference register on the data path's side, which reads outputs up to
  51.7 ps looser than a capture-clock treatment; the sign-off verdict does not
  depend on that row, and the project's own port timing stands in for the
  port figures.

Known weaknesses, none of which fails a check:

- Three of the slice's 30 mutants survive the sign-off's draw (27 of 30
  passes). Two hold a register file's read enable high while idle and change
  no output; the project's own bench build with a checker at the register
  file pins (`make check-table-pins`) catches both, but the sign-off bench may
  not look inside the unit. The third cuts the long-reset path of one
  acknowledgment FIFO and shows only from a four-state start from unknown
  flops, which the sign-off's mutant runs do not make.
- The wire fit compares two sessions that each pick the port budgets'
  reference register; on the ECO'd top they picked different ones and the
  fit read 27.9 ps. The check now gives the global-route sessions the
  extraction's registers (run 23), which reads release 1.0.1's top at
  17.2 ps where it read 14.8 ps before.
- The patched RTL keeps the mask's decode and terms as nets of their own
  (`(* keep *)`), so that the ECO can add them as terms; the equivalence
  proof of the patched synthesis holds only from reset, and the bench's
  check that flags sent well before a mask write use the old value is not
  exercised in its twelve runs, because the specification gives no latency
  from an acknowledgment to the west end of the flag stream.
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

CI (`.ci/run`, which calls `make ci`, with an empty HOME) passed all 13
steps in 24 minutes (1,439 s) on d075990, from a fresh clone with
`CI_JOBS=4`, beside the grade's two release runs (run 32). Its longest step
is the top's bench, coverage and mutants (681 s). It has not been timed on
an idle machine at its default of 14 jobs since f85bdab (12 minutes, before
release 1.1's and the grade's steps).

The sign-off command (`signoff`, installed on the machine) is the project's
sign-off; only SIGNOFF PASS at every level with the project's own checks
passing signs the block off. The releases and how to rebuild them are in
[Releases](doc/release.rst).

## Use

The repository builds from its own checkout with the tools installed on the
machine: the sign-off command `signoff`, the four tools named in
[tools/README.rst](tools/README.rst), OpenROAD, Verilator, Yosys, KLayout,
the Z3 solver (for the ECO's patch derivation), GNU patch and ImageMagick (for
`make images`), and the ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME`).

| Command | What it does |
|---|---|
| `make ci` | the test command: function, coverage and mutants, the bench of the patched copy, the table-enable bench, the slice flow through global placement, equivalence of the placed slice and of the patched top's synthesis, and early sign-off of both levels; for the 850 MHz grade its lock, design and bench, its RTL proof and early sign-off of both levels |
| `make slice` | the slice from synthesis to GDS and its views |
| `make top` | the top on the slice's views, to GDS |
| `make checks` | the project's own checks (scan shift, four-state reset, flat timing, skew, utilization, channels, SLVT, IR split, table enables, port timing) |
| `make signoff` | both levels of release 1.0.1 from a clean checkout to GDS (held to release 1.0.1's DEF checksums), the release 1.1 ECO on the top (held to release 1.1's), `signoff run` on the slice and the ECO'd top and the own checks on the ECO'd top, then the 850 MHz grade's levels (held to release 1.2's DEF checksums), their sign-off and own checks (`make signoff-850` alone); the last lines name every own check that failed; `SIGNOFF_RECORD=--record` writes `runs/signoff.csv` |
| `make GRADE=850 slice top checks` | the 850 MHz grade's levels and own checks, in `build/850` |
| `make eco` | the release 1.1 ECO: the patched copy (`make eco-sources`), its synthesis, and the ECO stage on the routed top into `build/eco` |
| `make handoff` | the hand-off views of the slice and the ECO'd top (`HANDOFF_TOP=eci` for release 1.0.1's top, `GRADE=850` for the grade's levels into `build/850/handoff`) (GDS, LEF, DEF, Liberty of both modes at three corners, netlist, sign-off's SPEF, an SDC per mode and corner that stands alone) with their manifest, and the check that times each SDC against the project's constraints |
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
- [Releases 1.0, 1.0.1, 1.1 and 1.2](doc/release.rst)
- [850 MHz grade](doc/grade_850.rst): the faster grade's clocks, budgets, settings and results
- [Runs](runs/table.rst): the run table and the records of the runs that decided something
- [Tools](tools/README.rst): the synthesis, place-and-route, simulation and equivalence tools, their versions and steps
