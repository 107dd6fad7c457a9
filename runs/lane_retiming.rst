Lane retiming
=============

The lane's long paths were restructured in the RTL until its placement met
the clock. Each row is one placement run.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - WNS (ps)
     - TNS (ps)
   * - a508a7c
     - starting point
     - -167.7
     - -670.5
   * - a281626
     - lane ports registered, decode from the forward register
     - -14.5
     - -14.5
   * - 640245c
     - population counts in 32-bit groups summed by carry-save trees
     - +7.0
     - 0
   * - 796e0e5
     - converter bounds and quarter sums by carry-save trees
     - +42.0
     - 0
   * - e70110f
     - merge read candidates range-checked before the gallop decision
     - -19.4
     - -19.4
   * - 53f7a57
     - bitmap unit word totals registered, wide selects off the lane decode
     - +27.7
     - 0
   * - 06f5331
     - one reset flop per unit, converter count mode copied per quarter
     - +22.3
     - 0

The swings between runs come mostly from placement, about 60 ps either way
on a few paths, because synthesis aims at the full period and leaves every
path near zero estimated slack. Cells rose from 66,438 to 70,863 (6.7%), and
jobs with a bitmap result take one cycle longer (525 to 526 cycles for a full
bitmap OR). The merge window compare (``cur_q`` to ``keep_q``) and the result
write data remain the paths closest to the clock.
