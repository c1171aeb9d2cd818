Release 1.3: repair cells recovered at their cause
==================================================

Release 1.1's layouts (release 1.0.1's slice and the ECO'd top) carry the
repair of before the hold mend, 66,840 repair buffers and hold cells over the
unit. This run counted them by the step that put each in and by its cause,
read the paths behind the largest classes, and built release 1.3's levels
(``GRADE=r13``) with each class removed at its cause. Every trial ran in the
working build from synthesis of release 1.1's patched sources at 800 MHz;
the census ran in every stage of every build, and release 1.0.1's DEF files,
release 1.1's ECO'd top and release 1.2's levels were rebuilt byte for byte
with it in place (``check-release-defs``, ``check-final-defs``).

The census
----------

``flow/census.tcl`` records the cells that each step adds (global
placement, port buffering, electrical repair, setup repair, hold repair and
mend, the clock tree, spares). A buffer of an electrical step is traced
upstream through the cells of the same step to the net it serves, and that
net names its cause: a port, a span over 60 um in the slice or 50 um at the
top, a limit that the timer reported broken before the repair, or otherwise
the margin that the router keeps for routing still to come. A hold cell is
classed by the path it delays: an input or output port, a slice input, a
register file, a scan input, another register. ``make instance-census``
counts the cells of the routed layouts.

On release 1.1 the largest classes and what their paths showed:

* Slice, global placement, 3,400 buffers (7.3% of the cell area): the
  timing-driven placement's own buffering, kept at its last pass (1,544 on
  nets over 60 um, 1,493 on shorter ones, 301 on port nets). The electrical
  repair that ran after it found 22 nets to mend, so most of these nets met
  every limit.
* Top, port buffers, 3,229: one ``BUFx2`` a port, most between a north or
  south pin and the slice pin beneath it.
* Top, the band's long nets, 2,044: inverters behind the pipe registers
  (``INVx1``, ``AO32x1``) driving hops of about 110 um between pipe stages,
  with one to three buffers each, 1,243 put in by the global placement and
  745 by the global-route stage.
* Top, global-route stage, 1,045 buffers in 1,039 nets, one a net: the log
  gives 1,087 nets "into or over blocks that need sharper edges". This is
  the router's own repair against crosstalk, which sharpens edges over the
  slices to about 70 ps; the constraints' limit is 200 ps.
* Top, hold before the outputs, 2,561 delay cells in the global-route and
  ECO stages, and in both levels 2,330 delay cells before scan inputs.

Trials
------

.. list-table:: Top trials, cells added that stand in the routed top
   :header-rows: 1

   * - Trial
     - Change
     - Repair
     - Hold
     - Result
   * - release 1.1
     - 
     - 6,117
     - 3,619
     - 
   * - 1
     - hold mend; top port buffers beside slice pins taken out (3,152)
     - 2,836
     - 3,379
     - not kept: 1,528 delay cells at the inputs and 1,334 at the outputs
       took the buffers' place as the ports' hold delay
   * - 2
     - hold mend, port buffers kept
     - 6,015
     - 804
     - hold recovered
   * - 3
     - no buffering kept by the global placement
     - 6,057
     - 814
     - not kept: 2,291 on band nets, the global-route stage adding 1,240
   * - 4
     - planned repeaters every 60 um on the band's long nets
     - 6,610
     - 732
     - not kept: electrical repair put 978 buffers behind weak drivers
       (``INVx1``, ``AO32x1``) of planned nets
   * - 5
     - drivers of planned nets sized up, to 3 times their area
     - 5,946
     - 663
     - the global-route stage still added 1,451 buffers in 1,421 nets for
       the crosstalk repair
   * - 6
     - the router's crosstalk repair ended
     - 4,747
     - 759
     - kept; band nets 1,191
   * - 7
     - spares, eight dense groups at the configuration block
     - 
     - 
     - top wire fit 27.5 ps: the class table's lease paths 27 ps slower
       extracted, about 10% more load on every net of the path
   * - 8
     - as 7 without top spares
     - 
     - 
     - wire fit 31.3 ps at the reset broadcast's far end, 14 ps on the lease
       paths: the spares at the configuration block were half the lease
       paths' error
   * - 9
     - as 7, long band nets at twice the spacing
     - 
     - 
     - wire fit 29.5 ps, mean error +11.4 ps; not kept
   * - 10
     - as 7, four dense groups at the configuration block
     - 4,669
     - 792
     - kept: wire fit 19.9 ps, stage margins 12 of 12

The slice needed one trial: no buffering kept by the global placement and
the hold mend at every stage (repair 3,516 and hold 1,579 against 4,721 and
2,417), and then the spares. Setup repair now buffers more (1,609 against
838), as expected where the placement no longer buffers.

The first sign-off of the slice (run 35) failed eight checks at once: each
tie net of the spares carried its tie cell's name, which a netlist cannot
hold, so the tools reading the routed netlist stopped. The tie nets now end
in ``_net``, and ``check-spares`` fails on a tie net named as a cell; on the
first layout it failed on all 92.

Results
-------

.. list-table:: Release 1.3's build against release 1.1
   :header-rows: 1

   * - Figure
     - Slice 1.1
     - Slice 1.3
     - Top 1.1
     - Top 1.3
   * - repair buffers
     - 4,721
     - 3,516
     - 6,117
     - 4,669
   * - hold cells
     - 2,417
     - 1,579
     - 3,619
     - 792
   * - spare cells
     - 0
     - 322
     - 0
     - 756
   * - clk setup after the ECO stage, SS
     - +79.4 ps
     - +67.7 ps
     - +176.6 ps
     - +240.1 ps
   * - wire fit
     - 10.8 ps
     - 22.9 ps
     - 13.0 ps
     - 19.9 ps
   * - routed slice utilization
     - 52.26%
     - 52.10%
     - 
     - 

Over the unit the added cells fall from 66,840 to 46,221. The flat check
reads setup +67.7 ps and hold +4.2 ps at FF, and the flat clk skew 63.5 ps
at SS and 51.9 ps at FF.

Not done
--------

The scan-chain hold cells (1,112 a slice) were not taken on: stitching by
clock-tree leaf after the tree is the change that would remove most of
them. The top's wire fit moved between 19.9 and 31.3 ps over trials 7 to 10
with small changes, so it stays a weakness. Crosstalk is not analysed by
sign-off or by the flow now that the router's repair is ended.
