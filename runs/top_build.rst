Top build and its first sign-off checks
=======================================

The top was built to GDS on the routed lane's views at commit a41a132
(``make top``, about 80 seconds), after the top's RTL retiming. Sign-off then
judged placement, electrical, slack, clocks and routing on that layout
(``signoff run signoff/soe_top.toml --only slack,electrical,clocks,placement,routing``)::

   PASS  placement    4 of 4 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        45 of 45 items passed
   PASS  routing      6 of 6 items passed
   PASS  clocks       16 of 16 items passed
   SIGNOFF PARTIAL soe_top (not signed off): 5 passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, slow corner
     - +10.9 ps
   * - hold slack, fast corner
     - +19.2 ps
   * - clock latency and skew at the top's registers
     - 504 ps (waiting for the lanes' insertion), 29 ps
   * - port skew
     - 11 ps
   * - die
     - 422.9 x 550.0 um
   * - router violations
     - 0

The top's own check of channel widths then found the column channel at
12.024 um, because the macro placer had moved the right column up to its
48 nm pitch. The floorplan now rounds that column down (commit 8a9c400), the channels measure 11.976 to 11.994 um, and the rebuilt top ends
at +7.5 ps setup and +19.0 ps hold by the flow's own extraction, with no
routing violation. Sign-off has not yet judged the rebuilt layout, and no
whole sign-off of the top has run: DRC, LVS, IR drop, power, gatesim,
crossings and the levels check are open.

The top's flow at this size needed a few changes that the record keeps:
the upper lanes' 738 tied inputs are grouped onto 33 tie cells (their wires
had overflowed the strip above the lanes by 11,000 tracks), the lanes stand
on the M4 pitch so that their clock pins meet the top's tracks, and the scan
ports take 10% of the period outside in the functional mode, since the 40%
first used left 35 ps too little for the wires to the top row of lanes.

Scan chains by clock gate
-------------------------

The first routed top held 7,261 hold buffers, 10.5% of its cell area and
over the 10% target. Most sat on scan paths between registers of different
clock gates, which the strips of the location order mixed freely, so that
every shift path crossed the skew between two gated branches. The top's
chains now walk the registers of one clock gate at a time, in the order of
the gates' places (``flow/soe_top/scan_order.tcl``), and the hold margin of
the repair is 12 ps before routing and 8 ps after it (commit f954334).

.. list-table::
   :header-rows: 1

   * - Figure
     - before
     - f954334
   * - hold buffers
     - 7,261 (10.5%)
     - 3,087 (5.3%)
   * - setup, hold (flow)
     - +7.5 ps, +19.0 ps
     - +6.4 ps, +11.7 ps
   * - cells placed
     - n/a
     - 32,652

The scan flush passed on the new chains (32 chains, 4,840 shifts).
