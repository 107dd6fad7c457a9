First synthesis and the merge window
====================================

Both levels were synthesized at full size from the first complete RTL
(the lane at commit 80f2db6, the top at 98d2981), at the slow corner with
LVT and RVT cells, registers kept by name.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Area (um2, macros included)
     - Estimated WNS (ps)
   * - soe_lane
     - 66,438
     - 9,373
     - 17,144
     - -145
   * - soe_top (lanes as black boxes)
     - 19,880
     - 8,016
     - n/a
     - -164

The lane came out at 2.5 times the planned 26,000 cells. Unit synthesis of
the engines gave the split: array merge unit 18,100 at a window of 16 (9,550
at 8), bitmap and run unit 23,500, type converter 15,000, chain and control
about 5,000.

The merge window was then chosen as the plan says, nearest the planned size
among the windows that keep every throughput target. A full array pair with
no matches takes 518 cycles of merge at a window of 16 in the unit test, and
would take about 1,036 at 8, which with 256 cycles of load and the drain
misses the 1,100-cycle turnaround. So 16 is the only window that keeps the
target, and it stays. The total of about 418,000 cells (six lanes and the
top) is far from the planned 170,000, so the specification's planned sizes
were corrected rather than the design padded or cut.
