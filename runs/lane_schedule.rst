Lane schedule
=============

The specification's turnaround target is 1,100 cycles from a lane's first
operand write to its last result beat, for every full pair. Up to the RTL
freeze the lane ran load, compute, conversion and drain one after another,
which held only for evenly spread data: a clustered array OR array measured
1,337 cycles in the bench, a run AND run behind a dropped container 1,378,
and run AND run with 2,000 result runs 1,290 in the lane's unit test. This
record follows the changes to the schedule and what each gained.

Attempt 1: the drain follows the converter, the stream skips empty words
------------------------------------------------------------------------

Two changes went in together (f524390, with the holding registers split
in abdaca3), as the specification's Lane section now describes:

* A conversion writes result beat k into A (even k) or B (odd k), and the
  lane publishes the result while the converter runs. The publish time is
  bounded from word figures that the bitmap unit counts as it writes R (the
  last word with a value and each word's cycles above one), so the drain
  reads each beat after its write. A beat that meets a drain read of its
  buffer waits one cycle in that buffer's holding register.
* The word stream writes the first empty word of a gap as zero and jumps to
  the next word that a side meets. A map of the R words written makes the
  rest of a gap read as zero for the drain and the converter.

The schedule was worked through from the specification before the RTL (see
the lane schedule review in the design review), which found the worst data
below. The lane's unit test measures each job with no result stall.

.. list-table:: Lane unit test, turnaround in cycles
   :header-rows: 1

   * - Job
     - Before (2145efe)
     - Attempt 1 (abdaca3)
   * - bitmap OR bitmap, full
     - 526
     - 526
   * - bitmap AND bitmap, 4,096 values clustered
     - 902
     - 646
   * - array OR array, random
     - 995
     - 995
   * - array AND bitmap, full
     - 903
     - 903
   * - run OR run, 2,048 random runs each
     - 968
     - 968
   * - run AND run, 2,000 result runs
     - 1,291
     - 1,035
   * - array OR array, A equal to B, 17 values a word (near16)
     - not run
     - 1,277
   * - bitmap AND bitmap, 17 values a word
     - not run
     - 775
   * - run AND run, 9 runs touching each word (touch9)
     - not run
     - 1,305
   * - run OR run, 17 single-value runs a word in each half (low17, high17)
     - not run
     - 1,517

An assertion checks that every drain read of a converted beat comes after
its write. With the publish allowance at 0 it fails in the unit test, at 3
it passes, and the RTL uses 8.

What is still over 1,100 and why
--------------------------------

The misses left are the per-word rounding of the word stream and of the
converter. A side takes max(1, ceil(p / 16)) steps for a word of p array
values and max(1, ceil(u / 8)) for a word that u runs touch, and the
converter the same for the result. Data with a little over 16 values or 8
runs in each word therefore pays nearly two cycles for every sixteen values
twice, and run lists whose runs cross word boundaries count those runs in
both words. Disjoint operands also pay both sides in turn, because a word
is written to R only when both sides have finished it. The reference model's
schedule estimate (``turnaround_estimate``) gives the same figures as the
unit test for these jobs within a few cycles.

Two further changes would remove the rounding, and neither has been built:

* Word stream steps that carry the unused field slots of a word into the
  next word's step (an accumulator for the partly built word), so that a
  side takes about one step for every sixteen values or eight runs whatever
  the word boundaries. Disjoint operands would still cost both sides in
  turn.
* A converter whose step stage takes the next word's first marks into the
  slots that the current word leaves free, so that it packs sixteen values
  or eight runs a cycle across word boundaries.

By the model, the two together bring the worst rows of the specification's
table to about 1,050 cycles.

Layout of attempt 1
-------------------

The lane grew from 70,857 to 75,038 synthesized cells. Its first build on
f524390 failed global routing with 13,318 overflowing gcell edges, most of
them on M6 over the SRAM row between A's and B's pin channels: one holding
register fed both buffers' write ports and its 256 nets crossed the row.
With a register beside each buffer (abdaca3) global routing left 1,850 and
the lane routed, with +18.0 ps setup and +18.9 ps hold in the flow's final
report and 0.40% of its cells changed by the ECO revision. The top's clock
spread is in the top clock spread record.
