Design review
=============

The plan was reviewed against the requirements before design work, and a
second time later from the plan and the requirements alone. Each finding
below gives the failing case, its severity, the fix that the plan and the
specification took, and the bench run or flow run that covers it. Bench runs
are the ``+test=`` runs of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - A reset of one domain moves several bits of a Gray pointer at once
       (write pointer 13 to 0 with two entries held), so the other side
       replays entries or overwrites unread ones.
     - high
     - Both resets are synchronized into both domains. Each FIFO side freezes
       its pointer when it sees either reset, clears it 16 cycles later, and
       ``ack_ready`` waits for the core side's sequencer (:doc:`plan`,
       Resets).
     - bench ``corerst`` and ``egrrst`` with FIFOs part full; sign-off
       crossings check
   * - R2
     - A slice that never flagged a destination releases it after one high
       sample lowers its cold average below the off-limit, and every port
       stops pacing.
     - high
     - Each class table entry keeps a slice mask, a release clears only the
       sender's bit, and a slice releases only destinations it owns.
     - bench ``incast2``
   * - R3
     - 781 packets outstanding read as 13 in an 8-bit count, so the heaviest
       sender is never flagged.
     - high
     - The count saturates at 255 and the count on-limit is an 8-bit
       register.
     - bench ``saturate`` (300 outstanding)
   * - R4
     - About 200 nets along the band against about 164 usable tracks.
     - high
     - One slotted flag stream of 15 wires; the band is sized from its wire
       count at 75% of its M4 and M6 tracks (:doc:`top_floorplan`).
     - top global route with no overflow in the band, and its congestion
       map: busiest cut at 36.8% of M4 and 28.1% of M6 tracks (run record
       Top to GDS)
   * - R5
     - A lease of zero holds an entry for ever, and after ``BUCKETS`` such
       incasts no destination can be flagged.
     - medium
     - Every lease runs out; ``LEASE`` resets to 64 and a write of 0 is
       ignored. Owners renew at least once per ``RENEW`` period.
     - bench ``expire`` (as many incasts as entries, then one more
       destination)
   * - R6
     - Requests accepted between ``rst_n`` and its arrival at the lanes are
       cleared without an answer.
     - medium
     - ``req_ready`` falls when the reset reaches the slice, and the drain
       state answers every accepted request before the lanes clear.
     - bench ``corerst``
   * - R7
     - With the delay pair beside the lane stacks, a cut at mid-height
       crosses six macros.
     - medium
     - The delay pair sits below the stacks of lanes 1 and 2.
     - floorplan check of macro rows and channels (no cut crosses more than
       four macros); slice placement density map (run record First slice
       placement)
   * - R8
     - A 92 x 126 um slice at 52% has no room for what routing adds.
     - medium
     - The outline allows about 15% growth over the synthesized area and is
       frozen from the routed first pass; utilization is measured routed.
     - utilization on the routed slice: 52.13% on the frozen outline of 524
       rows (run record Port buffers, slice outline and top hold), 52.06% in
       the clean-checkout sign-off run, and 52.26% in the sign-off run of
       release 1.0, with the acknowledgment port registers held at their pins
   * - R9
     - Subtract, shift and add in series after the macro read do not fit the
       cycle.
     - medium
     - One carry-save addition (:doc:`plan`, Delay pipeline).
     - placed timing report of the delay loop; bench ``b2b``
   * - R10
     - The sign-off cell ceiling is twice the plan.
     - low
     - None: it bounds the synthesized netlist only. The outline and
       utilization bind the real size.
     - cell count of each synthesis in the run table
   * - C1
     - Pacing lowers the count below the on-limit while the average stays
       above the off-limit, so no renewal is sent, the lease runs out and the
       destination is freed while still congested.
     - medium
     - An owner renews from any sample at or above ``AVG_OFF``, whatever the
       count (:doc:`interface`, Verdict).
     - bench ``renew``
   * - C2
     - Port budgets counted from the clock port leave out the insertion
       delay, and inputs with a minimum delay of 0 need hold delay at every
       port register.
     - medium
     - Budgets count from the mean clock arrival at the port registers, as
       the sign-off method defines them, and the port registers sit next to
       their pins.
     - sign-off clocks and slack checks at both levels
   * - C3
     - After ``rst_n`` alone, acknowledgments of packets granted before the
       reset give false delays against the cleared stamp counter and
       decrement new counts.
     - medium
     - After the sweep, acknowledgments are taken and discarded for 4,096
       cycles before requests are accepted (:doc:`interface`, Core reset
       alone).
     - bench ``corerst``
   * - C4
     - The count clear can be undone by the count bypass or by an event in
       flight, and has no write slot under load.
     - medium
     - The clear stops selection, drains the lane, sweeps the words,
       forgets both bypass results and resumes (:doc:`interface`, Count
       clear).
     - bench ``config`` (count clear during traffic)
   * - C5
     - A core reset in the middle of a configuration packet leaves the
       decoder taking a data word as a header.
     - medium
     - After reset the decoder waits for three sync words, and the encoder
       sends three before its first response (:doc:`interface`, Framing
       after reset).
     - bench ``corerst``

Release 1.1: flag mask
----------------------

The plan's release 1.1 change, the register ``FLAG_MASK`` made as a
functional ECO on the routed top (:doc:`release`, Release 1.1), was reviewed
from the plan, the requirements, the frozen RTL and the sign-off method's
notes.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - E1
     - ``LEASE`` and ``CT_INDEX`` are clocked through ``u_bank_gate``,
       whose enable is the reset or a top write, so their next-state logic
       tests only the address. A ``FLAG_MASK`` flop beside them on a
       free-running clock loads ``wdata`` whenever the address is 0x09:
       after writing 0xFE and then ``LEASE`` = 0x40, a read of
       ``FLAG_MASK`` stores its header and the mask becomes 0x40, and an
       erroneous write to 0x09 loads too.
     - high
     - The new flops take ``u_bank_gate``'s gated clock in the RTL and in
       the layout, listed among the frozen clock tree's exceptions.
     - bench ``config`` (writes of ``LEASE``, ``CT_INDEX`` and
       ``CT_RELEASE`` then reads of ``FLAG_MASK``, eight erroneous packets to
       0x09); the ECO'd top's ``equiv``, ``rtl`` and ``frozen`` clock-tree
       checks (run 24)
   * - E2
     - Copying the changed registers' cones (``u_cfg.error``,
       ``u_cfg.rdata[7:0]``, ``u_flag_arb.req_valid``) leaves old gates
       without a load, and sweeping them fails the frozen placement check,
       which counts a removed start cell.
     - medium
     - The cone copy reuses every existing net of equal function, so only
       terms are added; each removed cell is listed with its reason, and
       ``cells_removed`` has a goal.
     - the ECO's ``frozen`` check and its figures: 71 cells added, none
       removed or moved (runs 23 and 24)
   * - E3
     - The top's worst wire-fit endpoint was ``u_cfg.rdata[7]`` (41.8 ps in
       run 18, 14.8 ps once a free site was kept beside every west-block
       cell). Rebuilding the read-back multiplexer on free sites of that
       packed block can push the fit past 25 ps.
     - medium
     - The patch adds one term per read-data bit and one decode, and new
       cells keep the one-site spacing.
     - the RC fit and stage margins of the ECO'd top: 13.0 ps and 6 of 6
       (run 24); layouts 1 and 2 of run 23 failed the fit at 29.7 and
       26.0 ps
   * - E4
     - A gate ``valid & mask[owner]`` discards releases too. Slice 2 alone
       flags D, software clears bit 2, slice 2's average falls below
       ``AVG_OFF``, its release is dropped, and D stays paced on all 32
       ports until the lease ends (65,536 cycles at the reset ``LEASE``).
     - high
     - The arbiter takes ``stream_valid & (stream_release |
       mask[stream_owner])``.
     - bench ``expire``, in which masked slice 3 releases its only entry and
       every port grants the destination at once

Release 1.2 plan: the 850 MHz grade
-----------------------------------

One reviewer read the plan for a faster grade, first at 900 MHz, with the
requirements, the earlier findings and the released design's documents. The
grade was moved to 850 MHz after S1. :doc:`grade_850` carries the fixes.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - S1
     - Each stage must meet its own margin before sign-off. The slice's
       ``clk`` stage slacks of release 1.1 (+120.3, +89.3 and +76.4 ps
       against 90, 60 and 25 ps) lose the period's difference at every
       stage, 139 ps at 900 MHz, which no sizing recovers without a deeper
       pipeline that the bench's latency forbids.
     - high
     - The grade runs at 850 MHz (1.176 ns), where the slice is about 45,
       45 and 25 ps short on release 1.1's numbers. The loops keep every
       register, and any restructure is proved equal to release 1.1's RTL.
     - the slice trial with its path groups (run 26): release 1.1's
       settings met every stage margin at 1.176 ns, so nothing was
       restructured; the grade's stage margins and the RTL proof ``make
       GRADE=850 equiv-grade-rtl`` (run 28); release 1.2's release run
       (run 32): the stage margins of both levels pass
       (``check-margins-850``) and both levels give ``SIGNOFF PASS``
   * - S2
     - A read launches at the macro's clock pin, so a clock lead of L gains
       L on reads and costs L of setup on the paths into the macro while
       giving them L of hold. Cutting the lead from 60 to 40 ps leaves the
       1,432 macro inputs about 10 ps short of hold, about 104 um2 of
       buffers against about 35 um2 of room.
     - medium
     - The lead is set from the grade's read paths against its write paths,
       and hold cells are not counted as a source of area.
     - the grade's clock-tree report of the lead (49.7 to 65.1 ps), the
       throttle read at 121.3 ps and the worst macro write at 248.6 ps after
       the tree (run 26); the lead stays 60 ps; utilization of the routed
       slice (run 28); release 1.2's release run (run 32): the routed slice
       at 52.10% (``check-slice-utilization-850``)
   * - S3
     - Only ``VDD`` was counted, and wider or denser M9 straps were offered.
       Scaled by 850/800 the top's drop reaches about 2.04% on ``VDD`` and
       1.90% on ``VSS``, the M9 straps are the LEF's supply pins and their
       positions the chip's bump plan, and the M9 width is capped by the
       cut rule above 1.8 um.
     - high
     - M9 and the bump plan stay. Both rails are closed with the M8 straps
       and their vias; otherwise the integration notes give new pins and the
       chip's remaining share.
     - run 27: release 1.1's grid read 2.041% and 1.898% at the grade's
       slice power, and M8 straps of 1.8 um at a 5.6 um pitch 1.874% and
       1.893%; the grade's sign-off ``ir`` and the IR split check (run 28);
       release 1.2's release run (run 32): sign-off ``ir`` 1.87% and 1.89%
       at the top, the levels added 2.33% and 2.42%
       (``check-ir-split-850``)
   * - S4
     - The delay loop's spare time was given at 900 MHz on a basis without
       OCV, about 60 ps where the plan's own basis gives about 30 ps.
     - low
     - Restated on one basis: at 850 MHz about 1,081 ps are available
       against R9's 985 ps.
     - the grade's placed timing of the loop, 207.7 ps of slack (run 26),
       and 207.7 ps again in the slice's placed path report of release
       1.2's release run (run 32)
   * - S5
     - Flat timing, 12.7 ps below the slice alone at 800 MHz, was not among
       the grade's targets.
     - medium
     - The grade's flat check is a target with its own figure.
     - the grade's flat timing check (run 28); release 1.2's release run
       (run 32): ``check-flat-timing-850`` passes with setup +74.5 ps at
       SS and hold +3.9 ps at FF

Release 1.3: the next base of the 800 MHz product
-------------------------------------------------

The work on release 1.3 counted release 1.1's repair cells by cause and
built both levels again with the causes removed and spare cells placed. The
faults it found, each with the run that covers it:

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - B1
     - The slice's timing-driven global placement kept 3,400 buffers of its
       own (7.3% of the cell area) on nets that mostly met every limit; the
       electrical repair after it found 22 nets to mend.
     - medium
     - The placement keeps no buffers; electrical and setup repair put in
       what a limit or a path needs.
     - census of release 1.1 and 1.3 (run 33); slice stage margins and
       sign-off of release 1.3 (run 35)
   * - B2
     - At the top, the router's own repair against crosstalk put one buffer
       on each of 1,039 nets into or over the slices at the global-route
       stage, for edges of about 70 ps that no limit asks for.
     - medium
     - Ended for release 1.3 by the router's hook. Crosstalk is then
       analysed by neither the flow nor sign-off, which the README lists.
     - run 33, trials 5 and 6; sign-off ``electrical`` and ``slack`` of
       release 1.3's top (run 35)
   * - B3
     - Planned repeaters on the band's long nets alone added buffers: the
       electrical repair put one behind each weak driver (978).
     - low
     - Drivers of planned nets are sized up to three times their area.
     - run 33, trials 4 and 5
   * - B4
     - Removing the top's port buffers beside slice pins moves their delay
       into hold cells: 1,528 at the inputs and 1,334 at the outputs for
       3,152 buffers.
     - low
     - The buffers stay as the ports' hold delay.
     - run 33, trial 1
   * - B5
     - The hold mend took back an end that its third change covered,
       because the loop ended and fell through to the take-back.
     - low
     - The covered end keeps its changes. Release 1.2's DEF files are
       unchanged, because no end of it needed a third change.
     - release 1.2's levels rebuilt with the fix (run 33) and in release
       1.3's release run (run 36)
   * - B6
     - Spare flops with their clock tied low read as unclocked registers
       and stopped the slice's constraint check; spare tie nets named as
       their tie cells made the routed netlist unreadable, and eight
       sign-off checks failed.
     - high
     - The check leaves out spare flops by name; tie nets end in ``_net``,
       and ``check-spares`` fails on a tie net named as a cell.
     - run 33; ``check-spares`` on the first layout (92 faults); release
       1.3's sign-off (run 35)
   * - B7
     - Eight spare groups at the configuration block crowded the west block,
       and the class table's lease paths came out 27 ps slower extracted
       than on global routes, over the wire fit's limit.
     - medium
     - Four groups at the configuration block.
     - ``check-rc-fit`` on release 1.3 (run 33, trials 7 to 10, and run 36)
   * - B8
     - A single make call that built the slice and then the top hashed the
       top's stages on the slice views read before the slice was built.
     - low
     - The slice's stages and the top are each built in a make call of
       their own.
     - release 1.3's release run (run 36), one ``make signoff`` from an
       empty build folder
   * - B9
     - The grade's top power settings carried layout B's slice power, and
       the check allowed 2%.
     - low
     - Regenerated from layout C's slice sign-off; the check allows 0.01%.
     - ``check-top-power`` in release 1.3's release run (run 36)

Release 1.4: two functional mends
---------------------------------

Release 1.4 mends two faults of the delivered function and every place found
with the same cause, and builds both grades again. The mends were then
reviewed by working cycle-level cases through the patched RTL and the
documents. The faults, and what the work and the review found, each with its
cover:

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - F1
     - A core reset of 4 to 14 cycles during flag traffic left valid
       class-table entries and a nonzero ``FLAGS``. The slices drain for 12
       cycles before they clear, so the top left reset first and took their
       flag requests from samples before the reset; a destination held by a
       stale entry was then never paced by its slice.
     - high
     - Each slice's verdict unit is held clear from the first cycle that it
       sees the core reset until its clear state ends; the drain stays.
     - bench run ``corerst`` (pulses of 4, 5, 7, 10 and 14 cycles, then
       every entry and counter read and new flags paced), failing on the
       unmended sources (run 37)
   * - F2
     - A ``BURST[k]`` write raised a bucket at its old cap to the new cap in
       one cycle (256 to 16,384 bytes), because the headroom was registered
       a cycle after ``RATE`` and ``BURST``; a raised ``RATE`` could carry a
       bucket over its cap.
     - high
     - The headroom is loaded on the edge that loads ``RATE[k]`` or
       ``BURST[k]``, from the value that the write leaves.
     - bench run ``pacing`` (raise, lower then raise, ``RATE`` raise at a
       full bucket), failing on the unmended sources (run 37)
   * - F3
     - The same cause in the delay unit: a ``SHIFT`` write between stages D1
       and D2 updated an average with the old ``SHIFT`` on the sample and the
       new one on the average (0xFF7F where only 0xBFFF or 0x807F is allowed).
     - medium
     - The sample carries its ``SHIFT`` into D2.
     - bench run ``delay`` (``SHIFT`` 1 to 8 and 8 to 1 under continuous
       samples), failing on the unmended sources (run 37)
   * - F4
     - Holding the top's core reset for 20 cycles, the first mend of F1,
       raised ``cfg_ready`` 157 cycles after a 4-cycle pulse, over the
       specification's 150.
     - medium
     - Replaced by the mend in the slices, which leaves every ready's timing
       as it was.
     - bench run ``corerst``, its ``cfg_ready`` monitor (run 37)
   * - F5
     - The chapter's ready figures after a short core reset did not hold:
       ``ack_ready`` rose up to 8 ``egr_clk`` cycles after ``cfg_ready`` and
       ``req_ready`` 4,091 to 4,101 cycles after it, because the slices'
       timing follows their drain.
     - low
     - :doc:`interface` gives the ranges measured over pulses of 4 to 100
       cycles at both grades.
     - probe simulations of release 1.4 (run 37); bench run ``corerst``
   * - F6
     - A request held in a lane's queue through a count clear was answered
       64 cycles after ``req_ready`` fell when a core reset arrived during
       the clear, against the chapter's 12.
     - low
     - :doc:`interface` counts the 12 cycles from the later of the two.
     - slice simulation of the review (run 37)
   * - F7
     - With the reset mend the verdict unit's clear has a term for the drain
       that the bench did not need: a mutant without it survived sign-off.
     - medium
     - The ``corerst`` run applies flagging acknowledgments up to the reset,
       so that samples leave the pipelines after the reset ends.
     - sign-off ``mutants`` of ``eci_slice_r14`` (run 37)
   * - F8
     - Release 1.3's top settings gave release 1.4's top a wire fit of
       83.2 ps on the reset broadcast's far end and 47.3 ps on the read-back
       into ``u_cfg``, from coupling that the per-layer rc does not hold.
     - medium
     - The band's long nets take twice the spacing and the west block keeps
       two free sites beside each cell: 17.2 ps.
     - ``check-rc-fit`` and ``check-margins`` of release 1.4 (run 37)
   * - F9
     - The 850 MHz grade's slice reaches 87.0 ps at its placement stage
       against a margin of 90 ps: synthesis builds the lanes' delay-sample
       subtract as a ripple of full adders.
     - low
     - None that kept the SLVT share and utilization; pending with its
       three attempts.
     - ``check-margins`` of the grade (run 37), ``signoff/pending``
   * - F10
     - The comment in ``eci_cfg`` says that the slices leave reset with the
       decoder; after a pulse shorter than the drain their sweep ends up to
       3 cycles after ``cfg_ready`` rises. The first slice access needs four
       more words, so no access meets a sweep.
     - low
     - No change to the frozen RTL; listed among the open items.
     - probe simulations of the review (run 37)
   * - F11
     - With the register-file pin checker bound, the ``delay`` run failed:
       a limit write met the sample flood and a slice flagged before the
       write's response, which the specification allows; the ``corerst`` run
       failed on a drain sample that wrote its delay bank after the bench
       reset its counts.
     - low
     - The bench issues that write before the flood, and counts the writes
       still owed at a reset of its counts.
     - the twelve runs with the pin checker on release 1.4's sources (run 37)
