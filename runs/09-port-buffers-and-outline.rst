Port buffers, slice outline and top hold
========================================

Runs on 2026-12-20 between 20:00 and 20:31.

A whole sign-off of the slice, started at 20:00 on the layout with the new
grid, failed ``electrical`` within three minutes:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 152 s
           fail port_buffers: 2 ports meet logic with no buffer or pad between:
           ack_valid[2], ack_valid[3]

Timing repair had taken the buffers of two acknowledgment inputs away, and
an AND4 sat directly on ``ack_valid[2]``. The run was stopped. The ECO stage
now lists every input port whose net reaches a cell other than a buffer or
hold buffer (``scan_en`` aside, which is held by case analysis in each mode)
and inserts a buffer before its incremental route. On a copy of the routed
slice it found exactly the two ports that sign-off named.

The same ECO round also repaired hold to the 15 ps floor, which added hold
cells, and the routed slice on 528 rows read 51.49% against 52 +/- 0.5. The
outline was cut to 524 rows:

.. list-table::
   :header-rows: 1

   * - Rows
     - Utilization
     - Setup, clk SS
     - Hold, FF
     - Ports without buffer after ECO
   * - 528
     - 51.49%
     - +35.9 ps
     - +17.0 ps
     - 0
   * - 524
     - 52.13%
     - +31.1 ps
     - +17.1 ps
     - 0

Flat timing of the top with the slices' netlists then failed hold at FF on
one top input, ``cfg_data[4]`` to ``u_cfg.wdata[4]``, at -1.1 ps (five
endpoints, -5.3 ps in all), where the top alone read +12.1 ps. The top's
hold repair margin went from 10 to 20 ps, and flat hold at FF is now +4.2 ps.
