Constraints
===========

Each level has one SDC file for each mode, in ``constraints/``:
``eci_func.sdc``, ``eci_shift.sdc``, ``eci_slice_func.sdc`` and
``eci_slice_shift.sdc``. Times are in ps and capacitances in fF, the units of
the ASAP7 libraries. The files name ports, clocks and library cells only, so
they serve synthesis, place and route and sign-off on the flat layout alike.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Function mode
     - Shift mode
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk``
     - 1250 ps
     - 10000 ps
     - 35 ps
     - 8 ps
   * - ``egr_clk``
     - 1333 ps
     - 10000 ps
     - 40 ps
     - 8 ps

``scan_en`` is held at 0 in function mode and at 1 in shift mode by case
analysis. Cells and nets are derated by 5% early and late. The register files
have a typical view only and are derated by 10% on their cell delays. At the
top they appear only in flat timing, so that derate is applied there only
when their libraries are loaded.

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output sees 5 fF.
The design limits are a transition of 200 ps, below the 227 ps that the
register file pins accept, and a fanout of 32.

Port budgets
------------

Port delays count from the mean clock arrival at the registers, as the
sign-off's ``at_mean_arrival`` gives it: the register whose arrival is
nearest the mean serves as the reference pin of every input and output
delay. Every minimum delay is 0. The hand-off's SDC files name that register
for each corner in place of the call (:doc:`integration`, section Views), and
``make check-port-timing`` times every port with the register as a capture
clock (:doc:`checks`, section Port timing).

.. list-table:: Top, function mode
   :header-rows: 1

   * - Ports
     - Clock
     - Input
     - Output
   * - ``req_valid``, ``req_data``, ``req_ready``
     - clk
     - 500
     - 500
   * - ``gnt_*``
     - clk
     -
     - 625
   * - ``ack_valid``, ``ack_data``, ``ack_ready``
     - egr_clk
     - 600
     - 600
   * - ``cfg_*``, ``rsp_*``
     - clk
     - 550
     - 550
   * - ``scan_in``, ``scan_out`` (chains 5s+4 and 42 on egr_clk)
     - clk, egr_clk
     - 625
     - 625

In shift mode every port of the top has 5000 ps.

Slice budgets
~~~~~~~~~~~~~

A slice port faces either a top port, directly above or below the slice, or
a band register one stage away. Both ends of a slice port path are
registered, and the wire between them is under 30 um.

A port that faces a top port gets the top's budget plus 100 ps for the top's
share of the path: about 40 ps for the port buffer and up to 15 um of wire at
SS, and 60 ps for the difference between the clock arrival at the slice's
registers and the top's mean, inside the 100 ps skew budget. A port that
faces a band register splits the cycle in half with it, 625 ps on each side,
which is several times what a clock-to-output delay and 30 um of wire take.
Scan ports are taken as facing top ports, the tighter of the two.

.. list-table:: Slice, function mode
   :header-rows: 1

   * - Ports
     - Clock
     - Faces
     - Input
     - Output
   * - ``req_valid``, ``req_data``, ``req_ready``
     - clk
     - top port
     - 600
     - 600
   * - ``gnt_*``
     - clk
     - top port
     -
     - 725
   * - ``ack_valid``, ``ack_data``, ``ack_ready``
     - egr_clk
     - top port
     - 700
     - 700
   * - ``scan_in``, ``scan_out`` (chain 4 on egr_clk)
     - clk, egr_clk
     - top port
     - 725
     - 725
   * - ``bus_*``, ``flag_*``, ``cast_*``
     - clk
     - band register
     - 625
     - 625
   * - ``core_rst_clk_n``, ``egr_rst_clk_n``
     - clk
     - band register
     - 625
     -
   * - ``core_rst_egr_n``, ``egr_rst_egr_n``
     - egr_clk
     - band register
     - 625
     -

In shift mode every slice port has 5100 ps, the top's 5000 ps plus the same
100 ps. The slice's configuration for sign-off must list these budgets as its
port limits, since the locked limits give none for the slice.

850 MHz grade
~~~~~~~~~~~~~

The grade's function-mode files, ``eci_slice_func_850.sdc`` and
``eci_func_850.sdc``, differ from release 1.1's in two places: ``clk`` has a
period of 1176 ps, and the slice's ``clk`` ports that face a band register
(``bus_*``, ``flag_*``, ``cast_*``, ``core_rst_clk_n``, ``egr_rst_clk_n``)
take half of it, 588 ps. Every other budget stays in ps, so the top's ports
and the slice ports that face them keep the figures above. The egress band
resets keep 625 ps against the unchanged ``egr_clk``. Shift mode uses the
same files in both grades. :doc:`grade_850` derives the budgets inside the
block.

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - Exception
     - Level
     - Reason
   * - ``set_case_analysis`` on ``scan_en``
     - both
     - selects the mode
   * - ``set_max_delay 1000 -ignore_clock_latency`` between ``clk`` and
       ``egr_clk``, both ways
     - slice
     - the clocks are asynchronous. Paths between them end at the
       acknowledgment FIFOs and the two-flop synchronizers, and must settle
       below the shorter period so that a Gray pointer changes by one bit per
       sample and FIFO data is stable before the pointer that announces it
   * - ``set_false_path -hold`` between ``clk`` and ``egr_clk``
     - slice
     - no hold relation exists between unrelated edges
   * - ``set_max_delay 1000 -ignore_clock_latency`` from ``rst_n`` and
       ``egr_rst_n``
     - top
     - asynchronous resets that enter the synchronizers of both domains,
       bounded so that both see an edge within one cycle of each other
   * - ``set_false_path -hold`` from ``rst_n`` and ``egr_rst_n``
     - top
     - no hold or removal check applies to an input without a clock

The top has no path between its own registers of the two clocks: its only
crossings are the reset synchronizers, whose data come from the ports. The
clock-crossing bounds therefore stand in the slice files alone. Flat timing
across the hierarchy must add them for the slices' registers.
