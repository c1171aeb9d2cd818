The flag-mask ECO on release 1.0.1's routed top
===============================================

Release 1.1 adds ``FLAG_MASK`` as a functional ECO (:doc:`../doc/release`,
Release 1.1). These runs built the ECO stage on release 1.0.1's routed top
(final DEF ``5bc71f74...``) on 2026-12-21, each judged by the sign-off
command's logic and layout checks and by the top's RC fit
(``make check-rc-fit-top`` on ``build/eco/final.odb``). Five of them failed
and each changed the next.

.. list-table::
   :header-rows: 1

   * - Layout
     - RTL patch, patch derivation
     - Cells added, removed
     - Nets rerouted
     - Wire fit (ps)
     - Result
   * - 1
     - read-back as a case item; every changed register's cone copied
     - 170, 125
     - not measured
     - 29.7 at ``u_cfg.rdata[7]``
     - fit over 25 ps; the read-back multiplexer was rebuilt (review E3)
   * - 2
     - as 1; a term added where the new next state is the old one OR or
       AND a term
     - 86, 2
     - 155
     - 26.0 at ``u_cfg.rdata[17]``
     - fit over 25 ps; ``error`` took 40 cells, ``req_valid`` its whole cone
   * - 3
     - the mask's decode, its error term and one read term a bit kept as
       nets; equal gates merged; one buffer for a routed net's new loads
     - 71, 0
     - 123
     - 14.5
     - 36 pins over the 200 ps slew limit (311 ps at SS); 22 nets without
       parasitics and no power run, from the new registers' names
   * - 4
     - as 3, names fixed, ``repair_design`` on the new nets
     - 84, 0
     - 129
     - 29.2
     - fit over 25 ps
   * - 5, 6
     - as 3, new cells resized for slew; in 6 also kept inside the west
       block
     - 71, 0
     - 116
     - 27.9 and 30.5
     - fit over 25 ps; in 6 the owner registers' nets broke the slew limit
   * - 7
     - as 5, resized to 170 ps on the placement estimate
     - 71, 0
     - 116
     - 27.9, and 13.0 with the fit check's reference fixed
     - taken

Layouts 1 and 2 were made in a scratch folder. In layout 1 the patched
synthesis had restructured the whole read-back multiplexer, so the cone copy
rebuilt it on free sites of the packed west block. In layout 2 the terms were
found, but the read term loaded the synchronized core reset, a decode net and
a select net with eight new gates each, and ``u_cfg.rdata[15]`` and
``u_cfg.rdata[17]``, which share those nets, came into the 1,000 worst
endpoints with a fit of 20.5 and 26.0 ps. Their paths were not traced
further.

From layout 3 on, the RTL patch keeps ``mask_addr``, ``mask_check`` and
``mask_read[7:0]`` as nets of their own, so each changed register's new next
state is its old one with one of them added, and the patch derivation merges
equal gates and gives a routed net that feeds several new gates one buffer.
No frozen net then gains more than one load.

Layout 3 failed sign-off's ``electrical``, ``parasitics`` and ``power``
(scratch run ``--only frozen,goals,equiv,rtl,structure,placement,routing``
and the first whole run, stopped after 13 minutes). The copied gates kept
the sizes that synthesis gave them without wires: the decode ``mask_addr``
(an AND5x1) fed 20 inputs and each new register's output ran to the band.
The new registers' names were stored with plain brackets where the
netlist's registers have escaped ones, so the extraction and the netlist
named them differently. The ECO stage now stores them as the netlist does,
and swaps a new cell whose net breaks the slew limit for a stronger cell of
its kind.

Layouts 4 to 6 met the slew limit but failed the fit, although the real
wiring had hardly changed. The sessions of the fit check were traced on
layout 6: the extracted session took ``u_cfg.errors_count[30]/CLK`` as the
reference register of the ``clk`` port budgets and the global-route session
``u_pipe2.bus_out_addr[1]/CLK``, because the eight new registers on
``u_bank_gate``'s clock moved the mean clock arrival. Every output's budget
then differed by up to 20 ps between the two sessions, which no wire caused
(``gnt_stamp[296]``: extracted 244.2 to 224.3 ps, global route 254.6 to
254.8 ps). On release 1.0.1's top the two sessions had also taken different
registers, ``u_pipe2.bus_out_addr[0]`` and ``[4]``, with close arrivals.
The fit check now writes the registers that the extraction takes and reads
the global-route constraints with those written in. Layout 4's buffers and
layout 6's placement were not tried again under the fixed check.

.. list-table:: Top's wire fit, 1,000 worst endpoints
   :header-rows: 1

   * - Layout
     - Each session its own reference
     - Reference of the extraction
   * - release 1.0.1
     - 14.8 ps
     - 17.2 ps
   * - ECO, layout 7
     - 27.9 ps
     - 13.0 ps

The slice's fit under the fixed check is 10.8 ps, and the platform's rc
values (``RC_FIT_RC=tests/cases/rc_fit_platform.tcl``) still fail it at
47.0 ps.

Layout 7 is the ECO stage that ``make eco`` runs. Its stage report
(``build/eco/reports``):

.. code-block:: text

   eco: 71 cells added, 8 of them registers, 0 nets removed
   eco: 13 new cells resized for slew
   eco: 8 flops stitched into chain 40 ahead of u_cfg.sweep_count\[7\]$_SDFFE_PP0P_
   eco: 116 nets routed again in 1 detailed routes
   eco: 0 cells added by the repair round

.. list-table:: Slack on the router's extraction (ps)
   :header-rows: 1

   * - Clock, corner, check
     - Before
     - After
   * - ``clk`` SS setup
     - 176.5
     - 176.0
   * - ``clk`` FF hold
     - 21.8
     - 21.8
   * - ``egr_clk`` SS setup
     - 305.9
     - 305.9
   * - ``egr_clk`` FF hold
     - 21.8
     - 21.8

The new cells stand between x = 5.5 and 133.5 um: the mask, decode and read
terms in the west block, and the arbiter's term beside the flag stream's
registers in the band. The ECO stage's detailed route left no violation, and
no DRT-1231 stop occurred, so its retry was not exercised.

The patch derivation stops on what it cannot map, and was seen to: with a
Liberty set that lacks the clock-gate cell it stopped with "no Liberty
function for ICGx1...", and with one register renamed in the patched
netlist with "1 end points of the routed design are missing in the new
netlist". Before it writes the edits it checks the patched netlist against
the patched synthesis at all 5,435 end points, by simulation, and proves the
18 that the patch touches.

The retry after a DRT-1231 stop was taken in none of these layouts nor in
run 24. It would also have had little to work with: in the router the
message that the stage catches holds the message code alone (a scratch
session that started a detailed route on an empty database caught
``ORD-0081``), and had that been so for DRT-1231 too, the retry would have
found no pin in it and stopped. The ECO stage therefore no longer retries. A
failed detailed route stops the stage with an error that gives the code,
says for DRT-1231 that a pin has no access point, and points to the router's
own message above it in the log. The stage's edits, placement and single
route are as before. On the files of f934152 with this change, ``make eco
ECO_THREADS=4`` rebuilt the ECO'd top's DEF equal to release 1.1's
(``fd79a0630fe5671a...``). The same build had first run ``make kit synth
slice top``, on which ``make check-release-defs`` passed, and ``make eco
ECO_THREADS=4`` with the stage as before, which gave the same DEF.
Release 1.1's DEF was made at the stage's default of 8 threads. Both
versions of the stage reported 115 nets routed again on this build, where
layout 7's report above has 116. The cause of that difference was not
looked into.
