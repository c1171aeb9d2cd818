850 MHz grade: the grants' setup
================================

The project's port check gives the grade's grants +89.3 ps of setup at SS on
layout B (``gnt_stamp[435]``, run 28), against +124.0 ps on layout A and
about +134 ps expected from release 1.1's +208.3 ps less the 74 ps of
period. This run traced the worst grant of layout B (built at 2192880, DEF
``1db47ff8...``) against release 1.1's ECO'd top, rebuilt on 2026-12-22 at
f934152 with ``make kit synth slice top`` and ``make eco ECO_THREADS=4`` (DEF
``fd79a063...``, equal to release 1.1's). Each path was timed in the router with the layout's own
extraction (``results/final.spef``), the level's function constraints with
the clocks propagated and the slice's Liberty view of the corner, as the
port check sets up its sessions. The top's global-route stage was then
replayed up to and through its repairs from each layout's tree database, in
a scratch folder that nothing of the build reads, with the band spacing on
and off.

Terms of the worst grant
------------------------

On the router's extraction the worst grant is ``gnt_stamp[145]`` on release
1.1 (+199.6 ps) and ``gnt_stamp[77]`` on layout B (+87.0 ps). On sign-off's
extraction the router gives ``gnt_stamp[435]`` +89.30 ps, the port check's
figure, which the third column takes apart.

.. list-table:: Setup at SS (ps)
   :header-rows: 1

   * - Term
     - Release 1.1, ``gnt_stamp[145]``
     - Layout B, ``gnt_stamp[77]``
     - Layout B, ``gnt_stamp[435]``, sign-off's extraction
   * - clock period
     - 1250
     - 1176
     - 1176
   * - clock at the slice's pin, late
     - 222.9 (``u_slice2``)
     - 230.2 (``u_slice1``)
     - 255.5 (``u_slice6``)
   * - slice's insertion delay in its Liberty view (largest clock tree path)
     - 198.3
     - 184.1
     - 184.1
   * - grant register's clock after the slice's pin, the slice's own timing
     - 201.9
     - 199.0
     - 208.4
   * - slice arc from ``clk`` to the grant
     - 330.5
     - 336.8
     - 336.9
   * - hold cells and their wires
     - 180.0, five (HB2, four HB1)
     - 209.6, four (HB3, HB2, two HB1)
     - 180.2, three (HB1, HB3, HB2)
   * - port buffer (BUFx2) and wires
     - 47.3
     - 45.7
     - 49.0
   * - data arrival
     - 780.7
     - 822.3
     - 821.6
   * - reference register of the budget
     - ``u_pipe6.bus_out_target[0]``
     - ``u_pipe7.rsp_out_data[31]``
     - ``u_class_table.entry_dest[87]``
   * - its clock arrival as used (early)
     - 384.7
     - 388.0
     - 389.6
   * - mean register arrival, midpoint
     - 411.4
     - 416.2
     - not read
   * - reconvergence credit
     - +5.7
     - +5.3
     - +5.3
   * - uncertainty, output delay
     - -35, -625
     - -35, -625
     - -35, -625
   * - slack
     - +199.6
     - +87.0
     - +89.3
   * - hold of the same port at FF, with and without its hold cells
     - +80.8, +13.1
     - +105.2, +30.4
     - +98.2, +33.5 (router's extraction)

Less the 74 ps of period, layout B's worst grant is 38.6 ps short of release
1.1's on the router's extraction: 29.6 ps in hold cells, 7.3 ps of later
clock at the slice's pin and 6.3 ps of slice arc, with 4.6 ps back from the
reference register, the credit and the port buffer. The grant paths inside
both slices are an SDFHx1, an INVx1 and a BUFx2, so the slice's sizing limit
of 1.2 does not reach them.

Cause
-----

Of the 2,296 hold cells on layout B's grant paths, all but 2 were put in by
the top's global-route stage, which repairs hold on the global-route
estimate. The tree stage put in the other 2. The stage reads the constraints
before it estimates, so the reference register of the port budgets is the
same in both of its replays, ``u_pipe4.bus_out_addr[0]`` in the band. With
the band's long nets at twice the spacing, the estimate clocks that register
22.3 ps later at FF than without the spacing, spread over the clock tree's
stages along the band, while the slices' clock pins move by 5 to 14 ps:

.. code-block:: text

   global-route estimate, FF, u_pipe4.bus_out_addr[0]$_DFF_P_/CLK
   spacing twice     313.21 ^ u_pipe4.bus_out_addr[0]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_R)
   spacing off       290.87 ^ u_pipe4.bus_out_addr[0]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_R)
   layout B, router's extraction of the routed top: late 291.144

   global-route stage of layout B, before repair
   clk      fast   hold        -12.7     -469.3       72
   [INFO RSZ-0032] Inserted 2839 hold buffers.

Extraction of the routed layout reads the register where the estimate
without spacing put it, so the 22 ps are in the estimate alone, and hold was
repaired on it.

.. list-table:: The top's global-route stage replayed, grants only
   :header-rows: 1

   * - Figure
     - Release 1.0.1's top
     - Grade, spacing off (layout A's setting)
     - Grade, layout B
     - Layout B, reference chosen on the estimate
   * - reference register of the budgets
     - ``u_pipe4.bus_out_target[1]``
     - ``u_pipe4.bus_out_addr[0]``
     - ``u_pipe4.bus_out_addr[0]``
     - ``u_pipe5.cast_out_slice[1]``
   * - its clock at FF, late (ps)
     - 273.0
     - 290.9
     - 313.2
     - 304.0
   * - hold at FF before repair, worst and mean (ps)
     - +11.7, 39.7
     - +1.9, 30.1
     - -12.7, 18.6
     - -3.5, 27.8
   * - hold cells on grant paths after the stage, HB3 and HB4 among them
     - 1,323, 69
     - 1,903, 89
     - 2,296, 471
     - 2,018, 182
   * - setup at SS on the estimate after the stage, worst and mean (ps)
     - +216.7, 302.4
     - +129.7, 206.4
     - +108.0, 170.7
     - +116.8, 197.1

The replay of layout B gives exactly the stage's logged figures (-12.7 ps,
2,839 hold buffers, 2,296 of them on grants). With the spacing on, the
grants' hold on the estimate falls by 11.5 ps on average and the repair
takes more and slower cells: 471 HB3 and HB4 (an HB3 alone is 78 to 84 ps at
SS on these paths), against 89 with the spacing off. The worst grant on the
stage's own estimate loses 21.7 ps, and the finished layouts differ by 34.7
ps (A +124.0, B +89.3). On layout B's routed top the grants then keep far
more hold than the 20 ps margin, 85.3 ps on average and 54.2 ps at the least
on the router's extraction (``gnt_dest[139]``, which has no hold cell).
Without their hold cells only 27 grants would be under 20 ps (least 15.6 ps
at ``gnt_stamp[294]``), against 150 on release 1.1's top. The cause is
therefore the band spacing of run 28, through the estimate on which the
global-route stage repairs hold, and it accounts for about 35 ps.

The remaining 10 ps to the expected +134 ps come from the slices' clock.
The grade slice's Liberty view gives an insertion delay 14.1 ps shorter than
release 1.1's (184.1 against 198.3 ps at SS), and the top's tree, which
counts it at each slice's clock pin, clocks the slices' pins 18.2 ps later
on average while the top's registers move 4.8 ps (the mean pin 247.0
against 228.9 ps). The grant registers sit behind the answer gate about
200 ps after the slice's pin in both slices, so they do not come earlier
with the rest of the slice's tree, and they launch about 13 ps later against
the reference. The M8 straps are the same in layouts A and B. Their share
in the tree's placement of the slices' pins was not separated from the
slice's insertion delay.

Fix
---

No setting of the flow mends this on its own. The band spacing is what
brought the top's wire fit from 110.0 to 21.4 ps (run 28). In the same
replay a spacing of 1.5 times gave the same estimate and the same 2,296
cells, and the hold margin is one setting for the tree, global-route and
ECO stages (20 ps, design review P3). The fault lies in the global-route
stage's script, which repairs the output ports' hold on an estimate that the
spacing has made about 22 ps pessimistic at FF on the band's clock. Timing
that repair on global routes without the band rule, or leaving the output
ports' hold to the ECO stage, which repairs on extraction, would be
expected to bring the grants back towards layout A's +124.0 ps, at least
the 21.7 ps that the replay gains on its estimate. Choosing the reference
register on the estimate, as the ECO stage already does on extraction, is
worth a further 8.8 ps on the worst grant and 26.4 ps on their mean in the
replay. No flow file was changed and the grade was not rebuilt.

Not done
--------

Layout A's build was not kept, so its grants were compared only through the
replay of the global-route stage without the spacing and through run 28's
figure. Release 1.1 was timed on the router's extraction only, because this
build has no sign-off run of the ECO'd top. The replays stop after the
global-route stage, so the routing and ECO stages, the wire fit and the
stage margins under any change above were not measured. The share of the M8
straps in the slices' clock and the register files' timing, which is typical
only, were not looked at.
