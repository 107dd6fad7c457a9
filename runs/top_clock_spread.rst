Top clock spread
================

The own clock check read a spread of 101.0 ps at the top's clk on the layout
of db7d38e, against the specification's 100 ps. The check takes the latest
late arrival and the earliest early arrival at any register, with the
lanes' registers counted through the clock latency of the lane's timing
view, at the slow corner with the 5% derate on each side.

Cause
-----

We listed the arrivals of every register of the routed top by module
(db7d38e, slow corner, sign-off parasitics). The worst pair was on the
falling edge: the earliest register was a lane's, on the view's shortest
clock path, and the latest a gated register of the collector's descriptor
FIFO::

   fall u_lane_3/clk  184.4 early, internal clock latency 250.1   -> 434.5 ps
   fall u_collector.desc_fifo.gen_gated.gen_entry[0].entry_data[61] 535.5 ps late
   rise u_lane_3/clk  173.3 early, internal clock latency 239.4   -> 412.7 ps
   rise u_distribution.gen_column[1].a_head[188]                  502.1 ps late

The tree builder brings each lane's clk pin to about the band's arrival less
the view's longest clock path (267 to 292 ps, by the pin's slew), so the
lane registers on the view's shortest path (235 to 260 ps) are the earliest
of the clock. The band's own registers start only 0.2 ps later on the rising
edge (412.9 ps early, in the ingress), so the lanes set the minimum by a
hair, and the band alone reads 89.1 ps rising and 98.6 ps falling.

Most of the spread is the derate. At about 480 ps of insertion, 5% on each
side is about 45 ps between the early and late arrival of one register. With
the derates set to 1.0 the same layout reads 56.3 ps rising and 65.8 ps
falling. The specification counts the derate separately from the spread
(Clock trees, in the specification), so the check's reading is the stricter
one. We kept it.

Fix
---

A BUFx4 in front of each lane's clk pin, inserted after the tree (commit
b20af43), moves the lanes' registers about 23 ps later. The lanes then no
longer hold the earliest arrival on either edge. The rising edge's latest
register is now a lane's, and the falling edge's spread is the band's own.

.. list-table::
   :header-rows: 1

   * - Figure
     - db7d38e
     - with the buffers
   * - lane clk pins, slow, late
     - 200.8 to 205.5 ps
     - 222.6 to 230.3 ps
   * - clk spread, rising and falling (own check)
     - 89.3 and 101.0 ps
     - 91.1 and 97.8 ps
   * - sign-off slack, setup and hold (``--only slack,electrical``)
     - +25.5 and +11.5 ps
     - +39.3 and +11.4 ps
   * - hold buffers, share of cell area
     - 3,210, 5.23%
     - 3,070, 5.06%
   * - cells placed
     - 33,262
     - 33,039

The figures with the buffers come from a build of db7d38e with the change
applied, built from the placed database on. Its electrical and slack checks
passed. The margin left on the falling edge is 2.2 ps, and it is the band's
own: a tree with less skew among the collector's gated registers, or less
insertion, is what would give more.

After the lane's schedule change
--------------------------------

The lane of f524390 and abdaca3 has later registers of its own (the
holding registers beside A and B, behind their clock gates), and its timing
view's longest clock path went up to 263.9 ps rising and 276.8 ps falling.
With the buffers before the lanes' clock pins, lane 0 then held the latest
arrival of the whole clock and the own check failed::

   rise  u_ingress_b.data_pin[235]              411.1 early
         u_lane_0/clk 250.5 + internal 263.9    514.4 late    103.3 ps
   fall  u_collector.data_fifo ... entry[5]     431.9 early
         u_lane_0/clk 265.7 + internal 276.8    542.5 late    110.6 ps

The buffers now only push the lanes past the band, so we removed them
(``lane_clock_delay_cells`` is empty). The lanes then sit inside the band's
own window, and both ends of the spread are band registers. A tighter skew
target for the tree builder (20 ps in place of 30) gave the same tree.

.. list-table::
   :header-rows: 1

   * - Figure (build of the lane schedule RTL)
     - with the buffers
     - without
   * - clk spread, rising and falling (own check)
     - 103.3 and 110.6 ps (FAIL)
     - 94.8 and 96.1 ps
   * - clk insertion
     - 542.5 ps
     - 525.7 ps
   * - flow's final slack, setup and hold
     - +15.7 and +12.1 ps
     - +3.5 and +11.9 ps

The setup path that lost its margin is a port path (res_desc_ready to the
gate of the collector's descriptor FIFO head), whose budget follows the
gate's clock arrival. The falling edge keeps 3.9 ps below the target, and
it is the collector's data FIFO that spans it (gated entries 5 and 0 at
429.6 and 525.7 ps), so a tree with less skew among that FIFO's gated
branches is what would give more.

After the converter change
--------------------------

The converter change (5062e94) made the lane larger (216.9 x 172.0 um) and
the die with it, and the clock's insertion rose to about 580 ps. The lane's
timing view now spans 251 to 306 ps inside the lane, and the band's own
registers span about 450 to 579 ps, so the lanes' 55 ps fit inside the
band's window only with their pins between about 225 and 273 ps. We built
the top with three delays before the lanes' clock pins:

.. list-table::
   :header-rows: 1

   * - Delay before each lane's clk pin
     - none
     - BUFx2
     - BUFx4
   * - clk spread, rising and falling (own check)
     - 96.2 and 106.3 ps
     - 104.3 and 100.7 ps
     - 105.9 and 108.3 ps
   * - set by
     - lane 5 early, collector late
     - ingress early, lane 1 late
     - ingress early, lane 1 late
   * - flow's final slack, setup and hold
     - +4.5 and +12.0 ps
     - +4.8 and +11.9 ps
     - +8.2 and +12.2 ps

We kept the BUFx2, which gives the smallest spread. The band's own
registers span about 94 to 100 ps at this insertion, most of it the 5%
derate on each side, so no lane delay brings the spread under 100 ps. It is
open in the pending list. A tree with less skew among the collector's and
the ingress's gated registers, or less insertion, is what would close it.

A BUFx24 root and no BUFx4
--------------------------

We read the arrivals of every clock sink of the routed top by module and
by the clock gate behind it (build of e7a49a7, slow corner, the flow's
extracted parasitics). Most of the spread grows with the insertion delay.
The early and late arrivals of one register differ by about 15% of its
latency, the 5% derate on each side and the lower pin capacitances of the
early analysis together. One register of the ingress reads 449.9 ps early
and 523.5 ps late, so at the band's 490 ps or so that share alone is about
74 ps. The skew between the band's registers, gated or not, is only about
15 ps of the rest.

The band's latency follows the lanes. The tree brings each lane's clk pin
to the band's arrival less the view's longest clock path (about 297 ps
rising), and the pins of the top row of lanes lie about 450 um up the
channel from the clk port, which the trunk covers in about 200 ps. The
band's own registers are therefore padded to about 490 ps, and the tree
climbs 190 to 260 um up the channel before it turns down to the band. That
detour is padding the band needs anyway, so it is no fault in itself.

What the build of e7a49a7 did get wrong was the trunk. A BUFx4 on it
(54 ps of slew, 45 to 51 ps of delay) fed the lanes of the lower two rows,
and the six clk pins came about 8 ps apart. With the BUFx2 before each pin,
lane 1's latest register then lay 15 ps past the band's latest register on
the rising edge::

   rise  u_ingress_a.gen_entry[1].entry_data[33]     449.9 early
         u_lane_1/clk 257.2 + internal 297.0        554.2 late    104.3 ps
   fall  u_ingress_a.gen_entry[1].entry_data[108]    477.1 early
         u_lane_1/clk 271.4 + internal 306.3        577.8 late    100.7 ps

The tree is now built from BUFx8, BUFx12, BUFx16f and BUFx24, with a
BUFx24 at the root (``clock_root_cell`` and ``clock_cells``). The six clk
pins now arrive within 1.3 ps of one another (209.9 to 211.2 ps early,
242.6 to 244.5 ps late). On the falling edge the lanes' registers lie
inside the band's own window, and on the rising edge they pass it by
4.1 ps::

   rise  u_collector.record_fifo.storage[1][41]      449.5 early
         u_lane_0/clk 244.5 + internal 297.0        541.5 late     92.0 ps
   fall  u_ingress_b.gen_entry[1].entry_data[39]     485.7 early
         u_distribution.gen_column[0].b_head[95]    576.0 late     90.3 ps

.. list-table::
   :header-rows: 1

   * - Figure (routed top, slow corner)
     - e7a49a7
     - 1a2b78c
   * - clk spread, rising and falling (own check)
     - 104.3 and 100.7 ps (FAIL)
     - 92.0 and 90.3 ps
   * - the band's registers alone, rising and falling
     - 89.2 and 92.6 ps
     - 87.9 and 90.3 ps
   * - clk insertion (own check)
     - 577.8 ps
     - 576.0 ps
   * - lane clk pins, late
     - 248.6 to 257.2 ps
     - 242.6 to 244.5 ps
   * - flow's final slack, slow setup and fast hold
     - +4.8 and +11.9 ps
     - +9.1 and +12.6 ps
   * - hold buffers, share of cell area (own check)
     - 3,654, 5.68%
     - 2,917, 4.89%
   * - cells, fill and taps aside
     - 33,842
     - 33,234
   * - sign-off slack, setup and hold (``--only slack,electrical,clocks``)
     - not run
     - +13.5 and +12.2 ps, all three checks pass
   * - clk spread on sign-off's extraction (own check)
     - not run
     - 90.2 and 91.4 ps, insertion 584.0 ps

Both columns are builds of the top from synthesis to the routed database,
on the lane of the current design. The build of e7a49a7 gave exactly the
figures of the BUFx2 column above, and the figures after the change come
from the build of 1a2b78c.

Other settings were tried on the same placed database, one at a time.
The first five rows change the tree of e7a49a7, and "new cells" stands for
the cells and root of 1a2b78c.

.. list-table::
   :header-rows: 1

   * - Setting
     - spread, rising and falling
     - insertion
   * - skew target of 15 ps for the tree builder
     - 104.3 and 100.7 ps (the same tree)
     - 577.8 ps
   * - non-default rule on every level of the tree
     - 104.3 and 100.7 ps (the same tree)
     - 577.8 ps
   * - no delay before the lanes' pins
     - 96.2 and 106.3 ps
     - 578.8 ps
   * - BUFx24 root, BUFx4 kept in the list
     - 100.4 and 101.2 ps
     - 610.9 ps
   * - BUFx8 to BUFx24 in the list, BUFx16f root
     - 102.1 and 97.8 ps
     - 563.6 ps
   * - new cells, no delay before the lanes' pins
     - 91.7 and 106.7 ps
     - 572.3 ps
   * - new cells, clock nets on M6 and M7, wires estimated on M7
     - 93.6 and 101.3 ps
     - 633.9 ps (FAIL)
   * - new cells, sink clusters of 24
     - 104.8 and 100.9 ps
     - 632.6 ps (FAIL)
   * - new cells, slew aim of 30 ps at the registers
     - 92.2 and 97.7 ps
     - 594.7 ps
   * - new cells, at most 80 um between tree cells
     - 99.3 and 106.7 ps
     - 644.8 ps (FAIL)

The flow already estimates clock wires on M5 while the tree is built, so
the platform's wire values play no part here. The layout tool's own
repair of a standing tree made one round on the database after the tree and
took it back, since setup and hold came out worse.

Note that neither half of the change closes the spread alone, and that the
lanes' place in the band's window moved by up to 10 ps between neighbouring
settings. The spread read right after the tree foretold the routed one only
to within 11 ps. The 8 ps of margin therefore belong to this tree, and a change
of the top's netlist or floorplan can take part of them. The falling edge's
spread is now the band's own. Less insertion is what would give more, and
that takes a faster trunk to the top row of lanes, since every 10 ps taken
off the lanes' pins lets the band come 10 ps earlier and saves about
1.5 ps of spread.

Not checked: the whole sign-off run, flat timing, the scan flush, the ECO
revision of the top (still built on the earlier tree), the spread at the
fast corner, and the build of e7a49a7 under sign-off. Where the clock gates
sit and which cell delays the lanes' pins were left as they were in every
run above.

In make signoff
---------------

The same tree settings on the lane of 906ae79 and cb60c57, in one make
signoff from a clean checkout (``runs/make_signoff.rst``), gave a clk
spread of 93.7 ps and an insertion of 536.3 ps at the top, and 62.2 ps and
298.1 ps inside the lane, all within their targets. The pending row is
removed. An earlier build of 906ae79 in our own build folder, before the
new tree settings and the bench time RTL, read 106.7 ps and 626.7 ps at the
top, on a lane whose routed tree ran to 368.3 ps (its holding registers'
leaf nets came out longer after routing than the tree builder estimated),
so the margin depends on the lane's routed tree as well.
