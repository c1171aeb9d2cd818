850 MHz grade: slice trial at 1176 ps
=====================================

The slice of release 1.1 (the frozen RTL, which the flag-mask patch leaves
unchanged at this level) was placed and routed at ``clk`` = 1176 ps, first
with release 1.1's synthesis and flow settings and then with settings for the
grade, in trial folders under ``build/850/``. Each run went to the finish
stage (about four minutes at four threads), so the figures below give the
stage slacks that the margins of the plan judge (90 ps after placement, 60 ps
after the clock tree, 25 ps after routing), the extracted slack of the finish
stage and the utilization and SLVT share that ``make
check-slice-utilization`` reads on the routed slice. Setup is at SS, in ps.

Path groups after placement
---------------------------

``flow/path_groups.tcl`` (``make pnr-path-groups``) reports the worst path
of each group on the placed database with ideal clocks. Release 1.1's
settings, synthesis at 1176 ps:

.. code-block:: text

   group                            slack  cells  start -> end
   bucket loop                      102.5     38  u_pacer.tokens[48] -> u_pacer.tokens[47]
   bucket settings to bucket        101.2     38  u_regs.gen_bucket[2].rate_value[0] -> u_pacer.tokens[47]
   throttle read to bucket          107.6     29  u_throttle.u_macro/rdata_out[62] -> u_pacer.tokens[47]
   count loop                       320.5     16  u_count.u_macro/rdata_out[24] -> res1_count[1]
   delay loop                       254.7     17  u_delay.u_bank1.u_macro/rdata_out[31] -> result_average[12]
   macro write paths                367.5     11  u_delay.last_lane[0] -> u_delay.u_bank1.u_macro/raddr_in[6]
   input ports                      330.2      3  req_data[25] -> in_data[25]
   output ports                     185.9      6  gnt_valid -> gnt_valid[1]

Every group meets the placement margin. The bucket loop and the bucket
settings into it limit the slice, as the plan expected. Their path is two
carry chains in series (the 24-bit refill sum, then the 16-bit take after
the class select) that synthesis built from full adders, because its own
estimate met the clock with under 1 ps to spare. The throttle read comes
next, and the tree's macro clock lead adds about 30 ps to it. The count and
delay loops keep 200 to 300 ps. The delay loop's 254.7 ps and 207.7 ps in
the grade's build cover S4, where the plan estimated about 96 ps on its
basis. The macro write paths keep over 330 ps before the tree and about
250 ps after it.

Nothing was restructured. The stage margins were met without it, and the
grade's RTL is release 1.1's patched RTL. What limited the trial was area,
not time.

Settings
--------

.. list-table:: Slice at 1176 ps, stage slack (ps), routed utilization and SLVT share
   :header-rows: 1

   * - Trial
     - Placement
     - Tree
     - Routing
     - Extracted
     - Utilization
     - SLVT
   * - release 1.1 synthesis and flow
     - 101.2
     - 77.0
     - 62.0
     - 59.1
     - 52.62%
     - 26.0%
   * - as above, placement density 0.70
     - 93.2
     - 61.0
     - 42.3
     - 44.5
     - 52.54%
     - 21.6%
   * - as above, repair gives slack beyond the margin back (``-spend_slack 1``)
     - 108.9
     - 78.3
     - 64.6
     - 67.7
     - 52.96%
     - 25.5%
   * - as above, ``-area_per_period 0.6``
     - 108.9
     - 79.8
     - 58.3
     - 68.9
     - 52.81%
     - 25.1%
   * - synthesis at high effort, release 1.1 flow
     - 99.0
     - 86.3
     - 83.4
     - 84.9
     - 52.51%
     - 23.1%
   * - synthesis at high effort, sizing held to 1.2 times a cell's area
     - 90.4
     - 86.1
     - 77.5
     - 78.6
     - 52.31%
     - 24.4%
   * - synthesis at maximum effort, release 1.1 flow
     - 77.1
     - 63.6
     - 65.1
     - 65.9
     - 52.29%
     - 24.6%
   * - synthesis at maximum effort, sizing held to 1.2
     - 78.0
     - 67.7
     - 58.3
     - 62.6
     - 52.35%
     - 27.3%

Release 1.1's settings met every stage margin but left the routed slice at
52.62%, above the 52.5% that the utilization target allows. Against release
1.1's routed slice the growth was 51 um2: 16.7 um2 in flops, 26.8 um2 in
setup repair buffers and 6 um2 in the clock tree, with the same logic and
hold cells. Placement repair had sized 153 more scan flops up to SDFHx4,
1.24 times the area of SDFHx1, at the heads of the bucket paths. The density
and repair-pricing settings moved area the wrong way. Synthesis at high
effort gave a netlist 16 um2 smaller and faster (the bucket paths 34 cells
long in place of 38), and holding sizing to 1.2 times a cell's area then
took those paths to x2 and x3 flops and faster threshold voltages. Synthesis
at maximum effort was smaller again but slower, and missed the placement
margin by 12 ps.

The grade takes synthesis at high effort and sizing held to 1.2 times a
cell's area, at release 1.1's outline. Its placement margin is met by 0.4
ps, which is the margin that setup repair aims for, not a chance result: the
repair stops once every path reaches it.

Macro clock lead
----------------

The tree's report of the grade's build (``cts_macro_clock.rpt``) gives each
register file its lead over the mean register arrival, 49.7 to 65.1 ps for a
set lead of 60 ps. After the tree the throttle read into the bucket has
121.3 ps and the worst macro write path 248.6 ps. The read paths do not set
the slice's worst slack (the bucket loop, 86.1 ps, has no macro), so a
larger lead would gain nothing, and a smaller one would give the macro
inputs less hold and add hold cells. The lead stays at 60 ps.

Not done
--------

The trials were not signed off. Hold and the egress clock met their
figures in every trial and are not tabulated here. The placement density
and repair-pricing trials ran on the netlist of release 1.1's synthesis
settings only.
