850 MHz grade: flat clock skew of layout C
==========================================

The flat ``clk`` skew of the grade rose from 56.6 to 76.5 ps at SS, and from
45.4 to 62.8 ps at FF, between layout B (run 28) and layout C (run 30). This
run traced the rise. Both layouts were rebuilt from their commits in
checkouts of their own, each into an empty build folder, with ``make
GRADE=850 kit synth``, ``make GRADE=850 slice`` and ``make GRADE=850 top``:
layout B from 1ce1a62, whose flow is that of 2192880, and layout C from
d075990, whose flow is that of afb7c96. The DEF files came out as recorded,
slice ``d6943136...`` and top ``1db47ff8...`` for layout B (run 28), slice
``e49ebf53...`` and top ``497f09a9...`` for layout C
(``eco/grade_850_def.sha256``). ``make GRADE=850 check-clock-skew`` on each
gave the figures of runs 28 and 30 again.

.. code-block:: text

   layout B, make GRADE=850 check-clock-skew, SS
   top         1719 registers, clk arrival 435.2 to 459.4 ps
   u_slice1    3696 registers, clk arrival 402.8 to 425.5 ps
   earliest 402.8 ps at u_slice1/gen_lane[3].u_lane.s2_valid$_DFF_P_/CLK
   latest 459.4 ps at u_pipe1.flag_out_release$_DFF_P_/CLK
   flat clk skew at ss: 56.6 ps over 31287 registers (limit 100 ps)

   layout C, the same check, SS
   top         1719 registers, clk arrival 442.2 to 478.5 ps
   u_slice4    3696 registers, clk arrival 402.0 to 427.1 ps
   earliest 402.0 ps at u_slice4/gen_lane[3].u_lane.s2_valid$_DFF_P_/CLK
   latest 478.5 ps at u_cfg.header[14]$_DFFE_PP_/CLK
   flat clk skew at ss: 76.5 ps over 31287 registers (limit 100 ps)

Figures
-------

Arrivals are in ps at the registers' clock pins, from the flat session of the
skew check unless the row says otherwise.

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout B
     - Layout C
   * - flat skew at SS
     - 56.6
     - 76.5
   * - flat skew at FF
     - 45.4
     - 62.8
   * - earliest at SS
     - 402.8, ``u_slice1/gen_lane[3].u_lane.s2_valid``
     - 402.0, ``u_slice4/gen_lane[3].u_lane.s2_valid``
   * - latest at SS
     - 459.4, ``u_pipe1.flag_out_release``
     - 478.5, ``u_cfg.header[14]``
   * - earliest at FF
     - 255.6, ``u_slice1/u_regs.gen_bucket[10].rate_value[9]``
     - 248.8, ``u_slice4/u_regs.gen_bucket[1].burst_value[6]``
   * - latest at FF
     - 301.0, ``u_pipe5.rsp_out_data[13]``
     - 311.6, ``u_pipe0.egr_rst_clk_n``
   * - the top's latency to each slice's root buffer at SS
     - 235.3 (``u_slice1``) to 261.3 (``u_slice7``)
     - 233.8 (``u_slice4``) to 266.8 (``u_slice2``)
   * - slice insertion at SS, root buffer to the registers
     - 167.1 to 190.5
     - 168.0 to 193.5
   * - slice Liberty view at SS, ``min_clock_tree_path`` and
       ``max_clock_tree_path`` of ``clk``
     - 103.19 and 184.12
     - 102.93 and 187.32
   * - buffers of the top's ``clk`` tree
     - 149
     - 194

The slices' own spread grew from 22.7 to 25.1 ps at SS, the same in every
slice copy to within 0.7 ps. It sets neither end of the flat skew in
layout C.

The sinks
---------

.. list-table:: Register arrivals at SS by group, flat session (ps)
   :header-rows: 1

   * - Sinks
     - Registers
     - Layout B
     - Layout C
     - Mean change
   * - west block (``u_cfg``, ``u_class_table``, ``u_flag_arb``, ``u_reset``)
     - 788
     - 436.2 to 458.1
     - 459.5 to 478.5
     - +25.0
   * - ``u_pipe0``
     - 117
     - 435.2 to 447.4
     - 462.8 to 471.6
     - +26.4
   * - ``u_pipe1`` to ``u_pipe7``
     - 814
     - 437.6 to 459.4
     - 442.2 to 463.7
     - +2.2
   * - slices 0 to 2
     - 11,088
     - 402.8 to 442.6
     - 430.4 to 459.9
     - +19.7
   * - slices 3 to 7
     - 18,480
     - 407.6 to 451.5
     - 402.0 to 444.3
     - -11.8

The late end in layout C is ``u_cfg``. Its 15 latest registers (``header``
and ``wdata`` bits behind the clock gate ``u_cfg.u_packet_gate``) lie within
1 ps of 478.5 ps, each about 36 ps later than in layout B. The early end is
lane 3's ``s2_valid`` in the slice nearest the clock ports (``u_slice4``),
which the top's tree reaches first. At FF the same groups move by about the
same amounts, and the early end also moves 6.8 ps earlier.

The stage
---------

The top's tree stage set the tree, and no later stage changed it. In both
layouts the ``clk`` tree of the tree stage's database, of the global-route
stage's database and of the final database holds the same cells, sizes and
places (149 and 194 buffers, with 8 clock gates), and no cell other than the
tree builder's own lies on the ``clk`` network. A replay of the tree builder
and legalization alone on each placed database gave the tree stage's tree,
but for 6 buffers (C) and 11 buffers (B) that the legalization after the
stage's repairs moved by at most 2.2 and 10 um, none of them on the west
trunk below. The hold mend, the outputs' hold at the tree stage and the reset
broadcast kept in the global-route stage therefore put no cell on the clock
and moved no trunk buffer.

The slice's tree is the same in both layouts (183 and 90 buffers, in the same
places but for three buffers moved 0.27 um). Its extra insertion delay,
about 1 ps at the earliest registers and 3 ps at the latest, therefore comes
after the tree was built. The tree stage's legalization left 111 of the
slice's registers in other places, and the routes differ.

Cause
-----

Timed on the top alone with the slice's views, layout C's tree is the
tighter of the two at the tree stage on placement wires (slice pins 217.4 to
232.1 ps, the west block's registers 418.6 to 437.9 ps). From the tree stage
to extraction the west block's registers then move +40.4 ps on average in
layout C against +16.6 ps in layout B, and ``u_pipe0`` +41.2 against
+18.1 ps, while ``u_pipe1`` to ``u_pipe7`` move about alike (+22.4 and
+23.9 ps).

Layout C's tree runs from ``clkbuf_1_0_0_clk`` beside the clock ports to the
west end in three hops along the band, each buffer driving two loads. Layout
B's covers the same stretch in seven hops of 14 to 100 um, most with one
load.

.. list-table:: Layout C, west trunk at SS, top alone (tree stage estimate to extraction)
   :header-rows: 1

   * - Hop
     - Length
     - Routed net, of it on M4
     - Wire delay (ps)
     - Slew at the far end (ps)
   * - ``clkbuf_1_0_0_clk`` to ``clkbuf_2_0_0_clk``
     - 153 um
     - 267.5 um, 88.6 um
     - 21.7 to 34.4
     - 72.9 to 106.8
   * - ``clkbuf_2_0_0_clk`` to ``clkbuf_3_0__f_clk``
     - 138 um
     - 174.6 um, 1.0 um
     - 19.9 to 27.3
     - 67.1 to 87.6
   * - ``clkbuf_3_0__f_clk`` to ``clkbuf_4_0_0_clk``
     - 158 um
     - 167.1 um, 84.8 um
     - 22.1 to 33.2
     - 73.2 to 103.5

The three hops read 63.6 ps at the tree stage and 94.9 ps extracted, and the
two with 85 to 89 um of M4 lost the most. The slower slews slow the buffers
too (``clkbuf_4_0_0_clk``, a BUFx8, from 41.9 to 47.2 ps), so that buffer's
output arrives 36.6 ps later than the tree stage's figure and
``u_cfg.header[14]`` 41.3 ps later (437.2 to 478.5 ps). Layout B's seven hops
read 50.5 ps at the tree stage and 67.2 ps extracted, and the same register
moved from 425.3 to 442.2 ps. The tree builder balanced both trees on
placement wires and logged for each that routing may add about 27 ps to the
tree's skew (28.0 ps for B, 26.4 ps for C).

.. code-block:: text

   layout C, flat, SS (report_checks -format full_clock_expanded)
   Fanout     Cap    Slew   Delay    Time   Description
        2   38.88   37.35   27.11   57.86 ^ clkbuf_1_0_0_clk/Y (BUFx16f_ASAP7_75t_L)
                   106.78   34.36   92.23 ^ clkbuf_2_0_0_clk/A (BUFx12f_ASAP7_75t_L)
        2   25.33   35.55   36.37  128.59 ^ clkbuf_2_0_0_clk/Y (BUFx12f_ASAP7_75t_L)
                    87.62   27.29  155.88 ^ clkbuf_3_0__f_clk/A (BUFx12f_ASAP7_75t_L)
        2   25.32   31.66   33.92  189.80 ^ clkbuf_3_0__f_clk/Y (BUFx12f_ASAP7_75t_L)
                   103.50   33.22  223.03 ^ clkbuf_4_0_0_clk/A (BUFx8_ASAP7_75t_L)
        1    4.63   20.10   47.21  270.24 ^ clkbuf_4_0_0_clk/Y (BUFx8_ASAP7_75t_L)
   ...
                    21.63    2.90  478.52 ^ u_cfg.header[14]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)

   layout C, top tree stage log
   [WARNING CTS-0912] The tree of clk has a skew of 17.2 ps, and routing may add 26.4 ps. That passes -max_skew.
   [INFO CTS-0018]     Created 194 clock buffers.

The tree differs because the placement under it differs. The top's tree
stage reads the placed database, and the top's placement is timing driven on
the slice's views. Layout C changed both: the slice's hold mend gave views
with a ``max_clock_tree_path`` 3.2 ps longer, and the top's placement stage
mends hold in place of hold repair. Between the layouts 1,735 of the top's
1,745 flip-flops moved, by 1.7 um at the median. The top's flow and the
slice's views were crossed in four further builds of the top (``make
GRADE=850 eci-finish`` with the slice's views and the build folder named),
each checked flat with the slice netlist and parasitics of its views' layout.
Copies of the slice's Liberty views with the other layout's
``clock_tree_path`` tables served two of them.

.. list-table:: Crossed builds, flat ``clk`` skew (ps)
   :header-rows: 1

   * - Top flow
     - Slice views
     - Tree buffers
     - SS
     - FF
   * - layout B
     - layout B
     - 149
     - 56.6
     - 45.4
   * - layout C
     - layout B
     - 168
     - 56.9
     - 37.3
   * - layout C
     - layout C with layout B's ``clock_tree_path`` tables
     - 171
     - 63.5
     - 34.8
   * - layout C
     - layout B with layout C's ``clock_tree_path`` tables
     - 141
     - 65.1
     - 41.6
   * - layout B
     - layout C
     - 183
     - 67.9
     - 43.4
   * - layout C
     - layout C
     - 194
     - 76.5
     - 62.8

The change of the slice's clock tree path tables alone, 3.2 ps at most, gave
a different placement, tree and skew. The rise is therefore not the work of
one of layout C's new steps on the clock. It comes from the tree that the
tree stage built on layout C's placement, the worst of the six, whose long
west hops extraction reads much slower than the estimate on which they were
balanced. Over the six builds the flat skew spans 56.6 to 76.5 ps at SS, so
it can move by about 20 ps with any change that moves the top's placement.
Layout C keeps 23.5 ps to the check's limit of 100 ps, and no flow file was
changed.

Further sessions
----------------

Router sessions on the skew check's inputs at SS and FF listed every
register's arrival, the arrival at each slice's root buffer and the clock
paths of the earliest, latest and named registers. Router sessions on the
top alone with the slice's views, on the tree stage's database with
placement parasitics and on the final database with its extraction, listed
the sinks' arrivals and every cell of the ``clk`` tree. The global-route
stage's database was read only for its tree cells, because its global routes
could not be loaded back for an estimate. The routed length by layer of the
west trunk's nets and the instance places of both placed databases were
read from the layouts.

What was not done
-----------------

Sign-off was not run. No change to the tree stage was tried (clock routing
layers, the tree builder's wire or buffer settings, or a tree balanced on
global routes), and the FF figures were not traced beyond the tables above.
The slice's extra insertion delay of a few ps was not traced to its
registers.
