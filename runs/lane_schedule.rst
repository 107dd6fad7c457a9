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

Attempt 2: the converter takes 32 values or 16 runs a step
---------------------------------------------------------

With the drain behind it, the converter's own cycles are the last term of a
converted job, and its count rounds up at every word. The converter now
takes up to 32 values or 16 runs a step, in two more select groups at the
ranks 16 above the first two, and its packer writes one beat a cycle, with
a free cycle after a step that fills two beats (5062e94). The bitmap unit's
bound follows the packer's fill for both result types, so that the publish
time stays exact. The change was worked through from the specification
before its RTL landed (the converter rate review in the design review).

.. list-table:: Lane unit test, turnaround in cycles
   :header-rows: 1

   * - Job
     - Attempt 1 (abdaca3)
     - Attempt 2 (5062e94)
   * - array OR array, A equal to B, 17 values a word (near16)
     - 1,277
     - 1,052
   * - bitmap AND bitmap, 17 values a word
     - 775
     - 550
   * - run AND run, 9 runs touching each word (touch9)
     - 1,305
     - 1,051
   * - run AND run, 2,000 result runs
     - 1,035
     - 928
   * - run OR run, 17 single-value runs a word in each half (low17, high17)
     - 1,517
     - 1,291

The assertion on converted drain reads fails at an allowance of 0 and
passes at 3, as before. The converter's unit test bounds its cycles by the
same count, and all 108 cases pass within it.

What is still over 1,100 and why
--------------------------------

The word stream still rounds up at every word, and operands in words of
their own cost it both sides in turn. A side takes max(1, ceil(p / 16))
steps for a word of p array values and max(1, ceil(u / 8)) for a word that
u runs touch. Run lists with 17 runs touching each word, or arrays of 33
values a word, in words of their own, cost the word stream 730 to 750
cycles. The converter, even at 32 values a step, pays three cycles for a
word of 33 values, and 17 runs of three values in each of 120 words cost it
about 500. The bench's worst-case run carries three such jobs. The
reference model's schedule estimate (``turnaround_estimate``) gives the
unit test's figures within five cycles.

A third change would address the word stream: steps that carry the unused
field slots of a word into the next word's step, with an accumulator for
the partly built word, and the two sides of a word taken apart where only
one meets it. It has not been built.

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
