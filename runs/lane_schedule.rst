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
----------------------------------------------------------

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

Attempt 3: words that an AND cannot use, and the converter's first word
--------------------------------------------------------------------------

The worst job of attempt 2 was run AND run with each side in words of its
own (1,502 cycles in the bench): the stream stepped A's 120 words of 17 runs
three times each although B met none of them, and the converter then
stepped 128 zero words before the first result word. Two changes went in
(906ae79), after the specification and the model (fc6c7d0):

* In an AND, and for side A in an ANDNOT, a needed side that offers no field
  in a word's first step and whose hint lies above the next word makes the
  result zero up to that hint. The stream writes the word as zero and goes
  there, and the other side pops its beats below it at one a cycle. A hint
  of w + 1 can stand for a beat that has not arrived, so it never jumps.
* The bitmap unit notes the first word with a value, the converter starts
  reading R there, and the publish bound counts from it.

.. list-table:: Turnaround in cycles
   :header-rows: 1

   * - Job
     - Attempt 2 (5062e94)
     - Attempt 3 (906ae79)
   * - run AND run, sides in words of their own (bench tag 0x74, unit
       test run_and_run_skip)
     - 1,502
     - 1,260
   * - bitmap AND bitmap, 4,096 values clustered (unit test)
     - 646
     - 536
   * - run OR run, 17 single-value runs a word, sides in words of their own
     - 1,291 (unit test and bench)
     - 1,291 (unit test and bench)
   * - every other job of the lane's unit test
     - as before
     - as before

The change was worked through from the specification before its RTL (the
word skip review in the design review). That review also found data that
no jump helps and that the bench did not carry: array AND run with 33
values in each of words 0 to 119 and one in each of 128 to 247, against one
run over words 0 to 119 and 17 runs a word in 128 to 247. Both sides meet
every word, so each takes three steps a word in one half, and the array
result then costs the converter about 250 cycles. It takes 1,496 cycles
before and after the change, and the bench's worst-case run now carries it
(tag 0x75), so the bench's largest turnaround went from 1,502 to 1,496
cycles. Run OR run with 17 runs a word and the sides in words of their own
(tag 0x73) stays at 1,291.

Both are the word stream's own rounding: a side takes max(1, ceil(p / 16))
steps for p array values and max(1, ceil(u / 8)) for u runs in a word, and
an OR takes the sides' words one after the other. What would close them is
a step that carries unused field slots into the next word, with a partly
built word held aside, for which the combine stage needs a second expansion
of each side, or a gallop over the other side's beats inside a word. Neither
was built, so the goal stays in the pending list at 1,496 cycles, after
three attempts.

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

Layout of attempt 3
-------------------

The lane of 906ae79 with the bench time RTL (cb60c57) synthesized to
85,180 cells (85,280 before) and kept its outline. In make signoff from a
clean checkout it closed with +62.3 ps setup and +17.4 ps hold at sign-off,
and its ECO revision changed 0.70% of its cells (``runs/make_signoff.rst``).

Attempt 4: schedules without rounding at every word, judged in the model
------------------------------------------------------------------------

The three attempts kept the rounding at every word. Before building a
fourth, we gave the reference model estimates of schedules without it and a
search for each method's worst data (``model/schedule_search.py``, about
150 s for release, carry and the read-ahead bound on four cores), derived a
bound for any data for every row of the specification's turnaround table,
and had the derivation and the worst data worked through from the
specification alone (the turnaround bound review in the design review).
The lane's unit test now runs the worst pair of every row, and fails a job
above its row's bound. The figures below are of the RTL of release 1.0,
which this attempt does not change.

.. list-table:: Worst data known, turnaround in cycles
   :header-rows: 1

   * - Row
     - Bound
     - Release, measured (unit test)
     - Carry, model
     - Readahead K = 128, model
   * - bitmap pair, bitmap result
     - 535
     - 526
     - 532
     - 532
   * - bitmap pair, array result
     - 799
     - 781
     - 540
     - 540
   * - merge, array result
     - 1,047
     - 1,040 (1,046 in the bench)
     - 1,044
     - 1,044
   * - probe, array result
     - 1,046
     - 1,043
     - 1,043
     - 1,043
   * - word stream OR, bitmap result
     - 1,303
     - 1,298
     - 1,251
     - 1,029
   * - word stream OR, array result
     - 1,567
     - 1,540
     - 1,243
     - 1,037
   * - word stream AND or ANDNOT, bitmap result
     - 1,303
     - 1,296
     - 1,163
     - 1,029
   * - word stream AND or ANDNOT, array result
     - 1,567
     - 1,545
     - 1,245
     - 1,037
   * - word stream, run AND run, run result
     - 1,584
     - 1,366
     - 1,051
     - 932

The release's worst is 1,545 cycles (array ANDNOT run, 33 values in each
odd word against 121 single-value runs in each even word up to 30), above
the bench's 1,496 of release 1.0, and three rows are now past the 1,520
cycles below which six lanes keep up with a pair every 256 cycles. The
search found 1,535 for run OR run, and the review's hand-built data beat
the search in four rows by 4 to 14 cycles.

The carry schedule, which the earlier records pointed at (each side takes
its head beat's fields in w and w + 1, the converter packs across words,
and a conversion whose type is known runs during the compute), removes the
rounding but not the miss: 14 of the search's 65 rows stay over 1,100
cycles, the worst at 1,251. Its cause is a side whose dense words lie among
the other side's sparse ones. The stream reads one side's dense beats while
R takes a word in sixteen, then writes the sparse words one a cycle, and
only then reads the other side's dense beats. The read-ahead bound, for any
schedule that writes the words once and in order after the load, stays at
or under 1,044 cycles on every row, so the words must be built ahead of
their write and held. A queue of K built words a side first meets 1,100
cycles on the worst data of all the searches at K = 128 (1,086 cycles,
32 Kbit a side). At K = 64 it takes 1,153, because a side whose beat covers
many words (a long run) pushes one word a cycle and fills its queue while
the other side builds its dense words.

Neither schedule was built: the carry schedule still misses by up to 151
cycles, and the read-ahead queue that meets the target is half an operand
buffer a side at the depth modelled. A queue entry that holds a span of
all-ones words or a sparse beat as it came may meet it at a small depth,
and is the next thing to model. The goal stays in the pending list with
the bench's figure.

Beat queue, model only
----------------------

The model's ``beatqueueK`` schedules hold up to K entries a side, where an
entry is either a beat as it was read or one word built from the fields of
several beats. Each side still reads one beat a cycle. A word that the beat
shares with the next beat is built aside and queued once its last beat is
in, and the beat's other words go into one entry, which the writer expands a
word a cycle. A long run or a sparse beat then takes one entry however many
words it covers. Every entry is 256 bits (16 values, 8 runs or a built
word), and the builder waits for two free entries before it reads a beat.
The writer is that of the readahead schedules.

A search was run for each depth from 2 to 128, for each readahead depth and
for release, carry and bound, each with ``--json``, and every schedule was
then estimated on the 231 pairs of all 15 searches::

   python3 model/schedule_search.py --schedule NAME --seed 1 --jobs 4 --json NAME.json
   python3 model/schedule_search.py --schedule readahead16,...,bound --jobs 12 --judge *.json

.. list-table:: Worst of every search's data, model estimates in cycles
   :header-rows: 1

   * - Row
     - Readahead 64
     - Readahead 128
     - Beat queue 16
     - Beat queue 32
     - Beat queue 64
     - Read-ahead bound
   * - word stream OR, bitmap result
     - 1,153
     - 1,086
     - 1,156
     - 1,095
     - 1,029
     - 1,028
   * - word stream OR, array result
     - 1,037
     - 1,037
     - 1,140
     - 1,088
     - 1,037
     - 1,028
   * - word stream AND or ANDNOT, bitmap result
     - 1,096
     - 1,029
     - 1,129
     - 1,097
     - 1,033
     - 1,028
   * - word stream AND or ANDNOT, array result
     - 1,142
     - 1,063
     - 1,154
     - 1,096
     - 1,037
     - 1,028
   * - word stream, run AND run, run result
     - 932
     - 932
     - 1,022
     - 988
     - 932
     - 915

The bitmap pair, merge and probe rows do not use the queue and stay at 532,
540, 1,044 and 1,043. A beat queue of 32 entries is the first depth within
1,100 cycles on all of this data, with 3 to spare (array ANDNOT run with a
run of 30,721 values in word 8 and dense run words from 128, against
single-value runs in words 0 to 15). That is 8 Kbit a side, a quarter of the
word queue at K = 128. At 64 entries (16 Kbit a side) the word stream's
worst is 1,037 and the merge row's 1,044 is the largest.

The dense case still sets the depth. Where one side's dense words follow
the other side's, the second side must build its dense words while the
first builds its own, and a dense word needs a built entry. Entries for
sparse beats and long runs only stop those beats from filling the queue.

The seven hand-built pairs of the bench's worst-case run (the review's
four, the array halves, the alternating run lists and the interleaved
merge) take at most 1,043 cycles at 32 entries and 1,021 at 64.

Not modelled: the expander that a beat entry needs at the writer, beside
the builder's own, and the queue's write and read in the same cycle.
Nothing was built, and the goal stays in the pending list.
