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
