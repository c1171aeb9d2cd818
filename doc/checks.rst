Checks
======

The unit ``eci`` is signed off level by level: each hardened slice
``eci_slice`` and the top pass the sign-off command on their own. The checks
in this chapter cover what that command leaves out: the scan chains as they
shift, four-state behaviour after reset, timing and clock skew of the unit
as one flat netlist, the floorplan targets of the routed levels, and the
static drop of both levels added together. Each is a short script in
``checks/`` with a make target in ``checks/checks.mk``. The tools they call
are named in ``tools/checks.mk``. Each check fails when its target is missed
and when it cannot run (a missing database, netlist, parasitics file or
report, a line that cannot be read, or a tool that stops early).

.. list-table::
   :header-rows: 1

   * - Target
     - Check
     - Reads
   * - ``check-scan-slice``, ``check-scan-top``
     - scan shift through every chain
     - routed database of each level
   * - ``check-reset-x-slice-synth``, ``-slice-final``, ``-top-synth``,
       ``-top-final``
     - no control output unknown once reset has acted
     - synthesized netlists, routed databases
   * - ``check-flat-timing``
     - setup at SS, hold at SS and FF, whole unit
     - routed databases, parasitics of both levels
   * - ``check-clock-skew``
     - spread of the ``clk`` arrival over every register of the unit
     - as above
   * - ``check-slice-utilization``
     - utilization and SLVT share of the routed slice
     - routed slice
   * - ``check-top-floorplan``
     - channels, pin edges and SLVT share of the top
     - routed top
   * - ``check-ir-split``
     - slice and top drop added per rail
     - sign-off reports of both levels
   * - ``check-table-pins``
     - every bench run with the register files' read and write enables
       checked at their pins on every edge (Interface, Table accesses)
     - RTL, with the checker bound to the macro models
   * - ``check-port-timing``
     - every port of both levels in both modes, setup at SS and hold at FF,
       with each output budget's reference register taken as a capture
       clock
     - routed database of each level, sign-off's extraction
   * - ``checks``
     - all of the above
     -
   * - ``check-top-power``
     - the top's power settings against the slice's sign-off power (within
       0.01%, the settings' rounding) and the feed points that the top's ir
       stage writes
     - ``signoff/eci.power.toml`` (``eci_r14.power.toml`` or
       ``eci_850.power.toml`` with ``GRADE``), the slice's sign-off report
   * - ``check-handoff``
     - pins, outline, corners and checksums of the gathered hand-off views,
       and each hand-off SDC file timed on the hand-off's own files against
       the project's constraints
     - ``handoff/`` in the build folder
   * - ``check-cases``
     - every check on its bad input in ``tests/cases/``, each of which must
       fail with its own message
     -
   * - ``check-release-defs``
     - the final DEF files that the ECO starts from are release 1.0.1's,
       by the SHA-256 sums of ``eco/release_1.0.1_def.sha256``
     - ``build/eci/final.def``, ``build/eci_slice/final.def``
   * - ``check-final-defs``, with ``GRADE=r14``
     - release 1.4's two levels against ``eco/release_1.4_def.sha256``
     - ``build/r14/eci_slice/final.def``, ``build/r14/eci/final.def``
   * - ``check-final-defs``, with ``GRADE=850``
     - the grade's two levels, which carry release 1.4's function, against
       ``eco/grade_850_def.sha256``
     - ``build/850/eci_slice/final.def``, ``build/850/eci/final.def``
   * - ``check-final-defs``
     - release 1.1's ECO'd top against ``eco/release_1.1_def.sha256``
     - ``build/eco/final.def``
   * - ``check-spares``, with ``GRADE=r14``
     - spare cells of both routed levels by type and region against the
       settings, their ties (every input on a tie net of its group that
       loads only spare inputs, no tie net named as a cell, outputs open)
       and the greatest distance from a cell to its nearest group
       (:doc:`floorplan`, Spare cells)
     - the final DEF and the settings file of each level, the cells' LEF
   * - ``signoff-summary``
     - the end of ``make signoff``: names every own check that failed, each
       as pending or not, and fails on a failed build or sign-off run, on an
       own check that failed without a row in ``signoff/pending``, and on a
       failed own check that stands in for a row whose reason starts with
       ``tool:``
     - ``build/signoff/results.txt``, ``signoff/pending``
   * - ``signoff-checks-eco``
     - ``checks``, ``check-rc-fit`` and ``check-margins`` on release 1.1's
       ECO'd top with the slice, in ``build/checks_eco`` and
       ``build/rcfit_eco``; the stage margins take the frozen top's stage
       reports and the ECO'd top's extracted slack
     - ``build/eco/``, the ``eci_eco`` sign-off run
   * - ``equiv-grade-rtl``, with ``GRADE=850``
     - a grade's RTL against release 1.1's patched RTL at both levels,
       register by register
     - ``build/850/src/rtl``, ``build/eco/src/rtl``

With ``GRADE=r14`` every check above reads release 1.4, the 800 MHz
product: its routed levels and views in ``build/r14``, release 1.1's
constraint files and the sign-off runs ``eci_slice_r14`` and ``eci_r14``.
With ``GRADE=850`` they read the 850 MHz grade in ``build/850``, its own
constraint files and the sign-off runs ``eci_slice_850`` and ``eci_850``.
Each writes under ``checks`` and ``rcfit`` of its build folder. The checks and
their limits are the same. The scan check leaves release 1.4's spare flops
out of the chains and fails if one is in a chain. ``make signoff`` runs
``checks``, ``check-rc-fit``, ``check-margins``, ``check-top-power`` and
``check-final-defs`` on both grades, ``check-spares`` on release 1.4 alone,
because the grade holds no spare cells, and ends with ``signoff-summary``.
Release 1.1's checks (``check-release-defs``, ``check-final-defs`` without
``GRADE`` and ``signoff-checks-eco``) run in ``make signoff-1.1``.

The 850 MHz grade's RTL is release 1.4's, built with the same patches, so
``equiv-grade-rtl`` no longer compares like with like: it proves a grade
equal to release 1.1's function, which release 1.4's mends change. Neither
sign-off nor CI runs it.

``make instance-census`` is a count, not a check: it gives the repair
buffers and hold cells of release 1.1's and release 1.4's routed layouts by
step and cause from the census that every stage writes, and stops on a
census line that it cannot read. Its classes of electrical buffers rest on
the net's span and on the limits that the timer reported before the repair
(:doc:`plan`, Repair cells by cause).

The routed databases are ``build/eci_slice/final.odb`` and
``build/eci/final.odb``. Another database is named on the command line, for
example ``CHECK_SLICE_DB=build/eci_slice/place.odb``. For the scan and reset
checks the netlist of a database is written by place and route under
``build/checks/`` before each run, so they always read the database they
name. Flat timing reads the hand-off netlists instead, because each must
match the parasitics extracted from it. Setting ``CHECK_CASE`` to a script of
``tests/cases/`` applies that change to the database first.

Scan shift
----------

``checks/scan_chains.py`` reads the gate-level netlist of a level (for the
top, the top's netlist over the slice's), follows each chain from
``scan_in[i]`` through buffers, inverters and the ``SI`` to ``QN`` path of
each scan flop, and writes the length of each chain and its clock for the
testbench. It fails when a chain forks, ends anywhere but ``scan_out[i]``,
takes flops of two clocks, or when a scan flop lies in no chain.

The testbench ``tests/bench/scan_shift_tb.sv`` runs the netlist in the
simulator with the kit's cell models, the project's register file models and
no timing. It holds ``scan_en`` high, drives a pseudo-random sequence into
every chain on its own clock (``clk`` or ``egr_clk``), and compares 256 bits
at each ``scan_out`` with the bit driven the chain's length earlier. An SDFH
flop has only an inverting output, so a chain of odd length returns the
pattern inverted. The expected polarity is taken from the flop count alone,
so an odd number of inverters on the path fails as an inverted chain. A flop
whose scan enable or clock does not reach it breaks the sequence and fails.

.. list-table:: Chains
   :header-rows: 1

   * - Level
     - Chains
     - Clock
   * - slice
     - 0 to 3, 4
     - ``clk``, ``egr_clk``
   * - top
     - 5s to 5s+3 and 5s+4 through slice s, 40 and 41, 42
     - ``clk``, ``egr_clk``, as for the slice; top's own on ``clk`` and
       ``egr_clk``

Reset from unknown
------------------

The benches ``tests/bench/reset_x_slice_tb.sv`` and ``reset_x_top_tb.sv``
start the netlist with every register and memory word unknown, every valid
input low and every data input unknown. They assert both resets (at the
slice, its four synchronized resets), hold them for 32 cycles at the slice and 40 at the top, the power-up
length that the specification asks for, release them
and run until ``req_ready``, ``ack_ready`` and, at the top, ``cfg_ready`` are
all high, then 64 cycles more.

The interface specification requires every output to be known once reset
has acted. The bench takes that moment from the specification's own bounds,
counted from the fall of the resets:

.. list-table::
   :header-rows: 1

   * - Outputs
     - Known from
   * - ``req_ready``, ``cfg_ready``
     - the 10th ``clk`` edge
   * - ``ack_ready``
     - the 10th ``egr_clk`` edge
   * - ``gnt_valid``, ``gnt_pace``, ``rsp_valid``, and at the slice
       ``bus_rvalid`` and ``flag_valid``
     - the 30th ``clk`` edge at the top, as the specification gives for a
       power-up; the 22nd at the slice's own pins, 12 cycles after
       ``req_ready`` falls
   * - all data outputs
     - as the answer outputs

Any unknown or floating bit on these outputs in a later cycle fails the
check, and so does a ``req_ready`` that has not risen 4,250 cycles after the
reset is released. At the slice the resets arrive already synchronized, so
the same edge counts give the slice six cycles more than the top.

Flat timing and clock skew
--------------------------

``checks/flat_load.tcl`` links the top's netlist (``build/eci/final.v``) with
the slice's hand-off netlist (``build/eci_slice/views/eci_slice.v``) under
all eight instances, reads the slice's parasitics once for each instance
(``read_spef -path u_sliceN``) and the top's own, and applies the top's
function-mode constraints. Every driver that has a load must then carry
parasitics, or the run fails, so a netlist that no longer matches its
extraction is never timed with wire loads missing. The top's constraints hold no bound
between ``clk`` and ``egr_clk``, because the top has no crossing of its own,
so the bounds of the slice constraints (1,000 ps between the clocks, no hold
check) are added for the slices' registers. Clocks are propagated. The
design is loaded once per corner, each corner in a session of its own.

``checks/flat_timing.tcl`` fails on negative setup slack at SS or negative
hold slack at SS or FF. ``checks/clock_skew.tcl`` takes the late arrival of
``clk`` at the clock pin of every register of the top and of all slices,
and fails when the latest and earliest are more than 100 ps apart at either
corner. The register files are left out, because their clocks are taken
about 60 ps early on purpose, and so are the clock gates.

.. list-table:: Parasitics
   :header-rows: 1

   * - Level
     - SS
     - FF
   * - slice
     - ``build/eci_slice/views/eci_slice_slow.spef``
     - ``build/eci_slice/views/eci_slice_fast.spef``
   * - top
     - ``build/eci/results/final.spef``
     - the same file

The top is extracted once, and its one file serves both corners.

Floorplan targets
-----------------

``checks/slice_utilization.tcl`` reads the routed slice. Utilization is
standard cells and taps with the macros over the core, with fill and decap
cells left out. The specification states it as 52%, so the routed figure is
held to 51.5% to 52.5%, the range that reads 52% to a whole percent. Two
rows of the outline move it by about 0.25 points, so the outline can always
be set to meet it. The SLVT share is the number of SLVT cells over all
standard cells but taps, fill and decaps, at most 28%. The placed slice is
held to its own targets by the floorplan check of :doc:`floorplan`.

``checks/top_floorplan_check.tcl`` reads the routed top and fails on:

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
   * - Slices
     - eight, in one row
   * - Channels
     - at most 10 um between neighbouring slices
   * - Requests and answers
     - on the north edge, each within 0.1 um of x of the slice pin it feeds
   * - Acknowledgments, slice chains
     - on the south edge, each within 0.1 um of x of its slice pin
   * - Configuration, responses, resets, ``scan_en``, chains 40 to 42
     - on the west edge
   * - Clocks
     - on the south edge
   * - SLVT share
     - at most 28% of the top's standard cells

Static drop
-----------

The specification allows 3% of the supply per rail for the unit. The budget
is split into 1% inside a slice and 2% at the top, and sign-off holds each
level to its share. ``checks/ir_split.py`` reads the drop of each supply net
from the sign-off reports ``build/signoff/eci_slice/report.json`` and
``build/signoff/eci/report.json``, adds the two levels' figures for each net
and fails when a sum exceeds 3%, or when a report has no figure for a net.

Port timing
-----------

Sign-off's table of every port counts an output budget from the reference
register's late clock arrival for setup and its early arrival for hold, with
no credit for the clock path that the register shares with the launch. A
timer that takes the reference as a capture clock, as chip timing does,
counts setup from its early arrival and hold from its late one, with that
credit. On release 1.0's top that made sign-off's grants 51.7 ps looser at SS
and its responses 10.7 ps looser at FF (run 20). The project can't change
sign-off's timer, so the difference stands as an open row of
``signoff/pending`` whose reason starts with ``tool:``, and this check stands
in for sign-off's port figures.

``checks/port_timing.tcl`` reads a level's routed database, sign-off's own
extraction of it (``build/signoff/LEVEL/parasitics/SS.spef`` or
``FF.spef``), the kit's libraries of the corner (for the top, the slice's
Liberty view of the mode and corner) and the level's constraints of one mode,
with the clocks propagated. It writes the worst slack of every port to
``build/checks/ports/LEVEL_MODE_CORNER.tsv`` and prints the worst port of
each bus. It fails on a negative slack, on a port without a timed path, and
on any warning while the constraints are read. The ports that have no timed
path by design are named to it: ``scan_en``, which case analysis holds, the
top's resets ``rst_n`` and ``egr_rst_n`` at FF, which are synchronized on
entry and have no hold check, and the bits that nothing reads, 27 to 31 of
each request word and 16 to 31 of the slice's bus write word. The make
target runs eight sessions, two levels by two modes by two corners.

Hand-off constraints
--------------------

``make handoff`` writes each level's SDC for each mode and corner
(``flow/handoff_sdc.tcl``). The session reads the hand-off's netlist, the
hand-off's SPEF of the corner (sign-off's extraction), the kit's cells of the
corner and, for the top, the slice's Liberty view, and then the project's
constraints of the mode. The registers that those constraints pick as
nearest each clock's mean arrival are written into the project's text in
place of the call that picked them, so the file sources nothing and needs no
procedure of the sign-off command. It is the same timer and the same
reference register as in ``check-port-timing``.

``check-handoff`` then times each handed-off SDC at SS (setup) and FF (hold)
on the hand-off's netlist, Liberty and SPEF alone. That session runs with
the sign-off command's folder hidden under an empty one, with ``source`` and
the sign-off procedures replaced by ones that stop the session, and fails
on any message while the file is read. A second session reads the project's
own constraints of the mode on the same files. The check fails when a port
is unconstrained in either session (no timed path, no constant and no
exception that explains it), or when any port's worst slack differs between
the two by more than 1 ps.

Bad inputs
----------

``make check-cases`` runs each check on a bad input kept in ``tests/cases/``
and fails unless the check fails with the message given below. The database
cases change the database in memory, before its netlist is written or the
check reads it. The failures below were seen on an early routed pass of
release 1.0, where every check but the reset check, flat hold at FF and the
slice utilization passed on the unchanged input.

.. list-table::
   :header-rows: 1

   * - Case
     - Change
     - Check
     - Failure seen
   * - ``scan_inverted_output.tcl``
     - inverter in front of ``scan_out[2]``
     - scan shift
     - ``chain 2: bit 0 left as 1, expected 0``
   * - ``scan_enable_cut.tcl``
     - the middle scan flop of the database with its scan enable tied low
     - scan shift
     - ``chain 0: bit 0 left as x, expected 1``
   * - ``flat_uncertainty.sdc``
     - 900 ps of setup and hold uncertainty on ``clk``
     - flat timing
     - ``flat ss setup: worst slack -794.3 ps``
   * - ``skew_slice_derate.sdc``
     - late derate of 2.0 on the cells of ``u_slice3``
     - clock skew
     - ``clock skew: 250.9 ps at ss is above 100.0 ps``
   * - ``slice_cells_removed.tcl``
     - 400 um2 of logic cells removed
     - slice utilization
     - ``utilization 48.61% is off 52%``, against 51.44% unchanged
   * - ``slice_slvt_swap.tcl``
     - every cell swapped to its SLVT twin
     - slice utilization
     - ``SLVT share 100.0% is above 28%``
   * - ``top_slices_moved.tcl``
     - ``u_slice4`` to ``u_slice7`` moved 6 um east
     - top floorplan
     - ``channel between u_slice3 and u_slice4 is 12.048 um``
   * - ``ir_slice_report.json``, ``ir_top_report.json``
     - drops of 1.2% and 1.9% on VDD
     - static drop
     - ``VDD: 3.100% of the supply is above 3.0%``

   * - ``read_enable_forced.sed``
     - every read enable of ``eci_ram_64x64`` held high
     - table enables
     - ``throttle table enables 10 on edge 31 after rst_n fell``
   * - ``read_enable_late.sed``
     - every read enable of ``eci_ram_128x64`` held high from 6 us
     - table enables
     - ``count table read in 95 and written in 222 cycles, 94 and 223
       allowed``
   * - ``write_enable_late.sed``
     - every write enable of ``eci_ram_64x64`` held high from 6 us
     - table enables
     - ``throttle table read in 87 and written in 133 cycles, 87 and 132
       allowed``
   * - ``pace_writes_count.sed``
     - a pace writes its count as a grant does
     - table enables
     - ``count table read in 101 and written in 229 cycles, expected 101 to
       101 and 226 to 226``
   * - ``top_power_slice_high.json``
     - a slice report with 5% more power
     - top power settings
     - ``slice power is +5.00% off the committed figure``
   * - ``top_power_bumps_moved.toml``
     - the feed points of an older outline
     - top power settings
     - ``feed points of VDD differ``
   * - ``handoff_damage.py``
     - a pin taken out of a Liberty view, a LEF made 0.054 um wider, an SDC
       file that sources a file, the grant budget of an SDC file changed
       from 625 to 600 ps
     - hand-off views and constraints
     - ``eci_slice_shift_fast.lib lacks 1 pin of the netlist``, ``eci.lef
       size 890.028 x 157.14 um against the DEF's die``, ``eci_slice_func_slow.sdc line 4 sources
       eci_slice_budgets.tcl``,
       ``func slow: 896 ports differ by more than 1
       ps in setup slack``
   * - ``port_grant_budget.sed``
     - the grants' output budget raised from 625 to 900 ps
     - port timing
     - ``setup gnt_stamp slack -66.8 ps at
       gnt_stamp[145]``

The four enable cases damage a copy of the RTL and run one bench run on it.
The reset check fails on the synthesized netlists themselves (below), so it
has no case of its own.

``make check-release-defs-case`` runs the DEF check against
``tests/cases/release_defs_changed.sha256``, whose first sum has one digit
changed, and passes only if the check fails with ``FAIL a final DEF differs
from release 1.0.1's``; it did so on 2026-12-21. The equivalence proof of
the patched synthesis (``make equiv-eco``) has its own failing case,
``make equiv-eco-bad``, described in ``tools/README.rst``.
``make check-final-defs-case`` does the same with
``tests/cases/final_defs_changed.sha256`` and passes only on ``FAIL a final
DEF differs``. ``make signoff-summary-cases`` runs the summary on three
results files of ``tests/cases/`` against a short pending list of its own:
with ``check-flat-timing-850`` failed and not pending it must fail with
``FAIL own check check-flat-timing-850 failed and is not a row``, with
``check-port-timing`` failed against a ``tool:`` row it must fail with
``FAIL own check check-port-timing failed and stands in``, and with only the
pending ``check-margins-850`` failed it must pass and name that check as
pending. All three cases and the DEF case behaved so on 2026-12-22.
The grade's RTL proof has one too: ``make GRADE=850 equiv-grade-rtl-bad``
applies ``tests/cases/equiv_grade_pacer_strict.patch``, which makes one
comparison of the pacer strict, and passes only if the slice's proof ends
as not equivalent. It did so on 2026-12-21, at
``gen_lane[0].u_lane.s3_pace``.

Results
-------

Release 1.4's levels at both grades were checked in the working build of
run 37 (668fee1), with ``make GRADE=r14`` and ``make GRADE=850`` on the
layouts that ``eco/release_1.4_def.sha256`` and ``eco/grade_850_def.sha256``
hold and on their sign-off runs. Every check passed at 800 MHz. The grade
passed every check but ``check-margins``, whose slice placement stage
reaches 87.0 ps on ``clk`` against its margin of 90 ps, a row of
``signoff/pending`` (:doc:`grade_850`, Results). ``make handoff`` was not
run on either grade in run 37.

.. list-table:: Release 1.4, run 37
   :header-rows: 1

   * - Check
     - 800 MHz
     - 850 MHz grade
   * - scan shift, slice
     - chains of 929, 921, 925, 925 and 1,284 flops, no mismatch in 256
       bits each; the 23 spare flops in no chain
     - chains of 925, 925, 921, 929 and 1,284 flops, no mismatch
   * - scan shift, top
     - 43 chains, 41,617 flops, chains 40 to 42 of 860, 859 and 26, no
       mismatch; the 238 spare flops of the unit in no chain
     - 43 chains, 41,617 flops, chains 40 to 42 as at 800 MHz, no mismatch
   * - reset from unknown, all four netlists
     - nothing unknown after reset; ``req_ready`` rises after 4,229 cycles
       at the slice and 4,235 at the top
     - the same
   * - flat timing
     - SS setup 72.6 ps, SS hold 23.5 ps, FF hold 9.7 ps
     - SS setup 51.5 ps, SS hold 22.3 ps, FF hold 6.8 ps
   * - clock skew, 31,319 registers
     - 65.2 ps at SS, 40.8 ps at FF
     - 58.8 ps at SS, 54.2 ps at FF
   * - slice utilization
     - 52.45% of a core of 14,149.1 um2; SLVT 26.5% (8,484 of 32,025 cells)
     - 52.03%; SLVT 27.6% (8,852 of 32,081 cells)
   * - top floorplan
     - widest channel 6.048 um, 1,984 north, 1,170 south and 77 west pins
       where they belong, SLVT 2.2%
     - the same channel and pins, SLVT 1.5%
   * - IR split, limit 3%
     - VDD 0.433% + 1.913% = 2.346%, VSS 0.502% + 1.778% = 2.280%
     - VDD 0.481% + 1.863% = 2.344%, VSS 0.533% + 1.882% = 2.415%
   * - table enables
     - all 12 bench runs with the checker at the register file pins
     - the same
   * - port timing, function mode
     - least setup at SS +219.2 ps at the top (``cfg_data[4]``), +206.9 ps
       on the slice (``scan_out[2]``); least hold at FF +18.3 ps
       (``cfg_data[29]``) and +15.8 ps (``req_data[81]``)
     - +190.9 ps (``cfg_data[0]``) and +160.0 ps (``gnt_valid[0]``); +16.9 ps
       (``gnt_stamp[193]``) and +14.4 ps (``req_data[25]``)
   * - port timing, shift mode
     - over 4,519 ps of setup on every port but the resets, the same hold
     - over 4,555 ps, the same hold
   * - wire fit, 1,000 worst endpoints
     - slice 12.6 ps, top 17.2 ps
     - slice 12.7 ps, top 23.2 ps
   * - stage margins
     - 12 of 12
     - 11 of 12
   * - spares
     - slice 23 groups, 322 cells, every cell within 34.0 um of a group;
       top 54 groups, 756 cells, 30.7 um
     - no spare cells
   * - top power settings
     - slice power 62.77 mW in its sign-off run and in the settings; 720 and
       756 feed points unchanged
     - 66.62 mW; the same feed points

Release 1.0.1
~~~~~~~~~~~~~

The figures below come from the project's checks in ``make signoff`` on a
fresh clone of bed4d1d, release 1.0.1 (run 22): the slice's ``final.odb`` and
hand-off views, and the top's ``final.odb``, ``final.v`` and
``results/final.spef``, all rebuilt from their sources in that run, with
sign-off's extraction of both levels for port timing, and from
``make handoff`` on the same build. Every check passed. The layouts are those
of release 1.0 byte for byte, and every figure that run 19 also measured
came out the same.

On release 1.1's ECO'd top (run 24) the same checks, run by ``make
signoff-checks-eco`` in the working build, passed with the top's figures
within 1 ps of those above, except chain 40 of the top's scan, which now
holds 864 flops (the eight ``FLAG_MASK`` flops at its west end, no
mismatch), port timing's ``scan_in`` setup at 215.9 ps, and the top's wire
fit at 13.0 ps (:doc:`rc_fit`).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - scan shift, slice
     - pass
     - chains of 928, 920, 924, 924 and 1,284 flops, 256 bits each, no
       mismatch
   * - scan shift, top
     - pass
     - 43 chains, no mismatch
   * - reset from unknown, all four netlists
     - pass
     - no control output, ``ack_ready`` or data output unknown after reset;
       ``req_ready`` rises after 4,229 cycles at the slice and 4,235 at the top
   * - flat timing
     - pass
     - SS setup 79.2 ps, SS hold 32.9 ps, FF hold 12.7 ps
   * - clock skew
     - pass
     - 58.1 ps at SS, 48.1 ps at FF, 31,279 registers
   * - slice utilization
     - pass
     - 52.26% of a core of 14,149 um2; SLVT 23.5%
   * - top floorplan
     - pass
     - widest channel 6.048 um, 1,984 north, 1,170 south and 77 west pins
       where they belong, SLVT 1.2%
   * - IR split
     - pass
     - VDD 0.433% + 1.921% = 2.354%, VSS 0.502% + 1.786% = 2.288%, limit 3%
   * - port timing
     - pass
     - least setup at SS +178.9 ps at the top (``rsp_ready``), +213.6 ps on
       the slice (``gnt_valid[3]``); least hold at FF +26.8 ps
       (``ack_ready[19]``) and +23.9 ps (``ack_data[0]``); shift mode over
       4,478 ps of setup, the same hold; no port untimed
   * - hand-off
     - pass
     - 38 files; the twelve SDC files source nothing, and in the eight
       timing comparisons every port's slack equals the project's
       constraints' to 0.000 ps, with no port unconstrained
   * - table enables
     - pass
     - all 12 bench runs with the checker at the register file pins
   * - top power settings
     - pass
     - slice power 63.05 mW in its sign-off run and in the settings; 720 and
       756 feed points unchanged

.. list-table:: Flat timing and skew by pass (ps)
   :header-rows: 1

   * - Pass
     - SS setup
     - SS hold
     - FF hold
     - Skew SS
     - Skew FF
   * - clock tree, placement parasitics
     - 21.2
     - -88.5
     - -71.4
     - 232.4
     - 151.8
   * - first routed
     - 45.3
     - 7.8
     - -9.8
     - 73.1
     - 59.7
   * - second routed
     - 70.7
     - 24.2
     - 9.9
     - 65.4
     - 52.9
   * - clean checkout, 4f96f91
     - 63.5
     - 35.3
     - 14.2
     - 65.5
     - 54.2
   * - release 1.0, b3ea555
     - 79.2
     - 32.9
     - 12.7
     - 58.1
     - 48.1

At the clock tree stage of the first pass the top's registers were clocked
190 ps before the slices', which failed both hold and skew. In the first
routed pass the nine FF hold misses were input ports that feed slice
registers directly (``ack_data`` into the acknowledgment FIFOs, ``req_data``
into the lanes). Their minimum delay counts from the mean clock arrival, and
with 5% on every cell and net and no common path credit between the
reference register and the capturing one, the flat unit saw about 10 ps less
hold than the slice alone. The top's hold margin of 20 ps covers that since
the second pass. In run 18 the top alone came out at 6.0 ps of hold at FF
once extracted, and flat timing failed at -2.8 ps on ``cfg_data[18]``, so
the top's ECO stage now repairs the routed top wherever extracted hold is
below 20 ps.

In the second pass the reset check failed on every netlist: the core reset
sequencer of ``eci_slice_regs`` held its state in registers with no reset of
their own, so from an unknown state it never left it, although the RTL passed
because an unknown ``case`` selector takes the ``default`` branch there. The
sequencer and both FIFO sides now clear from any power-up state (f05fffe,
the RTL freeze), and the check has passed since.

While a level is rewritten during a run, its netlist and parasitics no
longer match. One such run stopped with ``12544 loaded nets have no
parasitics`` rather than timing the unit without wire loads.
