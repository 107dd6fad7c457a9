Design review
=============

The plan was reviewed before design work by people who had no part in it,
given only the requirements and the plan. Each row is a failing case that they
showed, the fix that went into the specification, and the test or run that
covers it. The status column says what has been run so far.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A merge window chosen for cell count alone could fall to 8, and a full
       array pair (A even values, B odd) then needs 256 + 1,024 + 256 =
       1,536 cycles against the 1,100 limit
     - high
     - The window is chosen nearest the planned size only among values that
       keep every throughput target (14 or more); the phases run in series
     - workload run, all-array stretch (pair_interval_cycles and
       lane_turnaround_cycles); the first synthesis record in runs/
   * - DR-2
     - ANDNOT with a dropped full B container ahead of the pair loads A and B
       256 cycles apart, and the pair's result leaves near 1,280 cycles
     - high
     - A pair starts only when the first beats of both operands are at the
       data FIFO heads, and A and B are then written in lockstep
     - dropped_first run (dropped_first_turnaround_cycles)
   * - DR-3
     - Return round trips that grow with the row make beats of two lanes
       collide, or cost about ten idle cycles at each change of lane
     - high
     - A lane in row r holds each credit 2 x (2 - r) cycles, so every beat
       returns after the same 8 cycles and the collector credits back to
       back
     - workload run, all-bitmap OR stretch with lanes in every order; lane
       unit test of the return latency per row; the bench check that each
       container's beats are contiguous
   * - DR-4
     - The descriptor path used all 8 cycles, with two long wires still to
       absorb
     - medium
     - Lane chosen in the pairing cycle from a registered free vector, no
       input register in the SRAM wrapper, path budgeted at 7 of 8 cycles
     - workload run, descriptor_latency_cycles for each of the six lanes
   * - DR-5
     - With gated chain registers, reset never reaches valid and command
       flops, and an all-empty AND query never frees its lanes
     - high
     - Valid, command and status bits on ungated clocks; every gate enable
       includes the local reset; only wide data registers are gated
     - four-state reset simulation; the edge case with an all-empty query
   * - DR-6
     - About 860 wires crossing a 24 um band fill 86% of its tracks
     - medium
     - Band about 40 um tall, die about 309 x 401 um
     - the top's global route, overflow and congestion map in runs/
   * - DR-7
     - Clock, reset and test nets climb about 310 um with no buffer sites
     - medium
     - Channels keep rows for clock buffers and repeaters; the core reset
       climbs the columns through the lanes
     - sign-off electrical checks at both levels; the channel-width check
   * - DR-8
     - An empty array has no beat to carry last, and a core reset in
       mid-container leaves the source's tail mistaken for a new container
     - high
     - Every container carries at least one beat, last is the only
       delimiter, counts are checked against beats, ingress waits for an
       open marker after a core reset
     - edge case (empty containers on each stream); resets run (core reset
       in mid-container, then a new query)
   * - DR-9
     - reg_ack could rise several nanoseconds into a core reset, with data
       from logic in reset
     - medium
     - the core reset clears reg_ack at once, through a reset synchronizer
       in reg_clk, and the outcome of a cut transfer is stated for each
       phase
     - resets run (rst_n in each cycle of a register transfer, alone and
       with reg_rst_n); the top's unit test (rst_n swept over a register
       write and read in 500 ps steps)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - After a core reset a source offers the open marker and the first
       container's beat in one cycle; ingress discards the beat, and every
       later container takes its successor's data
     - high
     - Ingress holds data ready low until the open marker is accepted and
       never discards a beat while it waits; sources withdraw all beats from
       before the reset
     - resets run (marker and first beat offered together after a reset)
   * - SR-2
     - Lane status read as levels is several cycles stale, so the collector
       drains a result that does not exist yet and the dispatcher reuses a
       busy lane
     - high
     - Status travels as toggles compared with the top's own toggles, so a
       stale bit can only delay
     - workload run (short pairs to one lane back to back); basic and lanes
       cases
   * - SR-3
     - An asynchronously asserted reset of one domain reaches synchronous
       logic of the other inside its setup window
     - high
     - Each domain sees the other's reset through two plain flip-flops, both
       edges, and only reg_ack takes the core reset at once (DR-9); the
       reg_ack window and reset lengths are stated to match
     - resets run; the crossing check of sign-off
   * - SR-4
     - Bitmap AND bitmap with 4,096 clustered result values needs 1,249
       cycles when conversion waits for a separate compute pass, and run OR
       run with clustered runs about 1,248
     - high
     - Bitmap pairs are combined and counted during load; conversion takes
       max(1, ceil(p / 16)) cycles a word; clustered word-stream cases are
       measured and listed where they miss
     - clustered run (clustered_turnaround_cycles)
   * - SR-5
     - A 16-bit run length cannot hold the full range, and differs by one
       from the Roaring encoding
     - high
     - The second field is length minus one, for operand and result runs
     - edge case (full-range run and single-value runs)

Lane schedule review
--------------------

The lane's schedule was changed so that a conversion and the drain of its
result overlap and the word stream skips empty words (Lane and Throughput
and latency in the specification). Before the RTL, the change was worked
through from the specification and the change alone, with small scripts
for the cycle counts. The worst cases, the publish rule and the skip were
worked in full; the merge, the probe and the pair interval only by their
step bounds.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - LR-1
     - Run lists that touch each word 17 times (runs that cross word
       boundaries count in both words) cost 736 word-stream cycles and 496
       converter cycles, about 1,510 in all; the table's worst rows were
       far too low
     - high
     - The table lists these rows as misses with their bounds, and the
       rounding is the subject of the next changes
     - the bench's worst-case runs and the lane's unit test
   * - LR-2
     - Rows with impossible data (17 values in 241 words), an AND merge
       with no result, and missing bitmap-array and bitmap-run jobs
     - medium
     - Rows corrected and added
     - the bench's worst-case runs
   * - LR-3
     - A run count that carries bit 255 of the last word written across
       skipped words merges runs, and the descriptor's beats are then short
     - high
     - The first word of a gap is written as zero, so no run carries
       across a gap
     - bitmap unit test (random run lists with gaps, run counts checked)
   * - LR-4
     - The publish allowance had no value, and the credit's minimum was
       stated as six cycles where the round trip gives seven to the
       address
     - medium
     - The inequality, the converter's 8 cycles of fill and the allowance
       of 8 are stated
     - lane unit test with an assertion on every converted drain read
       (fails at an allowance of 0, passes at 3)
   * - LR-5
     - The pair interval of 256 holds only while a lane's job stays below
       about 1,520 cycles
     - medium
     - Stated in the specification
     - workload run (pair_interval_cycles)
   * - LR-6
     - The skip was not defined for operands that break the ordering rule
     - low
     - The word index only increases, and values below it are ignored
     - bad run

Converter rate review
---------------------

The converter was then changed to take 32 values or 16 runs a step, with a
free cycle after a step that fills two output beats, and the lane's bound
on its cycles follows the packer's fill. This change too was worked through
from the specification and the change alone before its RTL landed, with
scripts for the counts and a search over values per word for array results.
The count, the example and the publish rule were worked in full; the merge
and probe rows only by their arithmetic.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CR-1
     - The stated worst case of about 1,330 cycles was too low: run lists
       with 17 runs touching each word of one half in each operand reach
       about 1,560, and words of 33 values or of 225 values still cost the
       converter about 510
     - high
     - The table's rows are the worst data found, marked as misses, and the
       global bound is about 1,600
     - the lane's unit test (halves17); the pending list
   * - CR-2
     - Whether a run that reaches bit 255 ends in its word needs the next
       word, and the lane and the converter must count it the same way
     - high
     - Stated: the converter reads the next word first, and the lane counts
       a word once it has the next
     - bitmap unit test (the lane's figures against the expected words);
       the lane's assertion on every converted drain read
   * - CR-3
     - How a word's values split into steps was not stated (a greedy and an
       even split differ by 85 cycles on words of 36 values)
     - medium
     - Stated: lowest values first, 32 at a time
     - converter unit test (cycle bound from the same rule)
   * - CR-4
     - Two rows did not fit their data (a run AND run result that is a
       bitmap, a run OR run result that is an array)
     - low
     - Rows corrected
     - none

Word skip review
----------------

The word stream was then changed so that, in an AND and for side A in an
ANDNOT, a needed side that does not meet the next two words sends the stream
to its next word, and the converter was changed to start at the first word
with a value. This change was worked from the specification and the change
alone, before its RTL. We wrote a beat-level script of the word stream with
the jump as the Lane section states it (head and next beat, pops at one a
step) and ran it on 1,500 random pairs (run with run, array or bitmap, in
AND, ANDNOT and OR, with runs that span many words), and again with three
wrong readings of the rule. It also ran 400 AND and ANDNOT pairs of
unordered operands, and each of them ended at word 255.
The worst cases were counted with the reference model's turnaround estimate,
so they follow its counting rules and not the RTL. The lane's unit test ran
the worst array AND run data on the RTL before the change, which takes the
same cycles with or without the jump. The converter's bound and the publish
margin were worked only by arithmetic.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix proposed
     - Covered by
   * - WS-1
     - A needed side that meets every word with one value or one run does
       not qualify, so the old cost of operands in words of their own comes
       back. Array AND run with 33 values in each of words 0 to 119 and one
       in each of 128 to 247, against one run over words 0 to 119 and 17
       runs a word in 128 to 247, counts about 1,495 cycles before and after
       the change (array result). Run AND array and array ANDNOT run give the
       same, and run AND run with single-value runs of B in A's words about
       1,325. The changed row (about 1,260) is not the worst
     - high
     - List these rows as misses with their bounds. Reaching 1,100 needs the
       stream to skip the other side's beats that lie wholly between two
       fields of the needed side within a word, as the merge gallops, or
       wider run steps
     - the lane's unit test (array_and_run_no_skip, timed, 1,496 cycles
       on the RTL before the change); the pending list
   * - WS-2
     - A run of the other side that starts below the new word and reaches
       into it must stay and be cut at bit 0 of the new word. "Fields below
       the new word" and "a beat that lies wholly below" do not say whether a
       run is judged by its start or its end. Popping by the start gave a
       wrong result in 285 of the 1,500 pairs, and expanding the run from its
       own start bit in 249
     - high
     - State that a run lies below a word only when it ends below it, that a
       beat lies wholly below when its last field ends below, and that a run
       entered at a jump is expanded from bit 0 of the new word
     - bitmap unit test (skip_run_spans_target, skip_array_andnot_run_span);
       the lane's unit test (array_andnot_run_skip, array_and_run_skip)
   * - WS-3
     - In the new word's first steps the other side may still be popping, so
       its head and next beat both lie below the word although it has beats
       left. Read as "no word left", this sends the stream to word 255 and
       drops later result words (36 of the 1,500 pairs)
     - high
     - State that such a side takes w + 1 like one whose next beat has not
       arrived, and that a side has no word left only when its last beat has
       been read
     - bitmap unit test (skip_popping_side)
   * - WS-4
     - The jump writes w as zero, as the first word of a gap is. A unit that
       goes on without writing it carries bit 255 of w - 1 into the run
       count and merges a result run that ends there with one that starts at
       bit 0 of the new word, so the run count and the beats are short
     - medium
     - None in the rule, which already requires the write. The reason is
       the one given for gaps
     - bitmap unit test (skip_run_edges)
   * - WS-5
     - Where both sides qualify, "the other side" has no meaning, and for a
       bitmap as the other side the text has it pop a beat for each word
       below the new word, up to 254 cycles, while the model counts none
     - medium
     - Say that the side with the lower next word pops, and that a bitmap is
       read at the new word without pops (or count its pops in the model)
     - bitmap unit test (skip_both_qualify; skip_bitmap_and_run, whose
       limit allows either reading)
   * - WS-6
     - The converter bound B = last - first + 1 + the cycles above one is
       true only for a converter that starts at the lane's first word.
       Words below the first add no units and no free cycles, so the cycles
       above one are unchanged, B falls by exactly the first word, and the
       margin of 5 cycles of the publish rule holds. A converter that still
       reads from word 0 under the new bound lets the drain overtake by up to
       the first word's index. The paragraph on result types still says that
       the converter reads R from word 0
     - high
     - Correct that sentence. The converter takes the first word with its
       start, and the two rules land together
     - converter unit test (bound from the first word, no read below it,
       top_word cases); the lane's assertion on every converted drain read
   * - WS-7
     - A needed side that is empty or has ended sends the stream to word
       255, and the other side then pops all its remaining beats before
       word 255 is written, up to 255 cycles for a result that is zero from
       there on
     - low
     - Write word 255 as zero at once and end the stream when a needed side
       has no word left
     - bitmap unit test (skip_run_and_array_ends_early,
       skip_empty_run_and_array; limits from the rule as stated)
   * - WS-8
     - The boundary of the rule (next word at w + 1, no jump) cannot be seen
       in the result, because a jump to w + 1 writes the same words. Only the
       cycle count tells the two apart
     - low
     - None
     - bitmap unit test (no_skip_next_word, result and limit only)
   * - WS-9
     - The changed row's data (17 runs touching each word of 0 to 127 in A
       and of 128 to 255 in B) differs from the example above it and from
       the bench's job (words 0 to 119 with a run over the upper half, and
       128 to 247), and its measured column holds a placeholder instead of a
       figure or "not measured"
     - low
     - Give the bench's data in the row and "not measured" until the RTL
       lands. The model counts 615 and 368 cycles for that data
     - the bench's worst-case run; the lane's unit test (run_and_run_skip,
       1,502 cycles on the RTL before the change)

The worst data found after the change are these, by the model's counts.
OR jobs do not jump, and their worst rows start at word 0, so they do not move.

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - Job
     - Worst data found
     - Bound by the model
   * - array AND run, run AND array, array ANDNOT run
     - 33 values in each of words 0 to 119 and one in each of 128 to 247,
       against a run over words 0 to 119 and 17 runs a word in 128 to 247
       (ANDNOT: 17 runs a word in 128 to 247 only)
     - about 1,495, array result (unchanged)
   * - run AND run
     - 17 runs a word in words 0 to 119 and a run over the upper half,
       against a single-value run in each of words 0 to 119 and 17 runs a
       word in 128 to 240
     - about 1,325, run result (1,466 before)
   * - run ANDNOT array, run ANDNOT run
     - 17 single-value runs a word in words 0 to 112 and one in each of 128
       to 247, against 33 values or 17 runs a word in 128 to 247
     - about 1,240, array result (unchanged)
   * - bitmap AND run, run ANDNOT bitmap
     - the run list touches every word, so nothing jumps and the table's
       row stands
     - about 1,305 by the table (unchanged)

The new unit cases were run on the RTL before the change. The bitmap unit
gave the right words, counts and runs in every jump case, and failed each
limit that a stream without the jump must fail, and the check of its first
word, which it does not have yet. The converter's testbench does not build
there, because that RTL has no first word input. With that connection left
out, every case whose values start above word 0 failed on the read below the
first word, and most of them also on the bound.

On the RTL of the change (906ae79) every case passes: the bitmap unit's 354
cases, the converter's 120 and 384, and the lane's 51 and 120 jobs. The
lane's timed jobs read 1,260 cycles for run_and_run_skip (1,502 before), 427
and 304 for the two jobs with a run across the jump target, and 1,496 for
array_and_run_no_skip. The specification now states the rules that WS-2,
WS-3, WS-5 and WS-6 ask for, and its table carries the rows of WS-1 and
WS-9. WS-7 was not taken up.

Outcomes
--------

The covering tests and runs were run on the RTL of the landing that carries
this table, in the testbench's nine runs (every run passes) and in the
layout and sign-off runs recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - ID
     - Outcome
   * - DR-1
     - The window stays at 16, the only value that keeps the turnaround:
       a full no-match array pair merges in 518 cycles (unit test). The
       workload's all-array stretch gives a pair interval of 256.00 and the
       workload's turnaround is 1,057 cycles. First synthesis recorded.
   * - DR-2
     - Open. The dropped-first run passes functionally with each pair's
       load in lockstep, but its largest turnaround is 1,378 cycles. That
       job is a run AND run whose result is returned as runs, the case that
       the specification lists as open; the bench does not yet report each
       job's turnaround, so the pairs of other types are not shown apart.
   * - DR-3
     - Every beat returns 8 edges after its credit in each row (lane unit
       test, 5,122 beats). The all-bitmap OR stretch holds 256.00 cycles a
       pair, and each container's beats arrive together in every run.
   * - DR-4
     - descriptor_latency_cycles is 5, 6 and 7 for rows 0, 1 and 2 of both
       columns, so 7 at most.
   * - DR-5
     - The four-state reset simulations of the lane and of the top leave no
       control output unknown. The edge case's all-empty AND query returns
       its completion record.
   * - DR-6
     - The top's global route, with the 40 um band, left no gcell edge short
       of tracks (1,717 tracks over the adjusted capacity after repair, at
       cd05d09), detailed routing ended with no violation, and sign-off's
       routing check passed in the whole top run at 0c868e7.
   * - DR-7
     - Sign-off's electrical and clock checks pass at both levels in both
       modes (lane 115481c, top 0c868e7). The channels hold fixed repeaters
       for the upper lanes' test nets, and the channel check measures 12 um
       at most between columns and rows. The upper lanes' constant inputs
       first broke the slew limit, and their tie cells now stand in a strip
       of rows above those lanes (top sign-off record).
   * - DR-8
     - The edge run (empty containers on each stream) and the resets run
       (core reset in mid-container, then a new query) pass.
   * - DR-9
     - The reset_phases run asserts rst_n in each phase of a register
       transfer, alone and with reg_rst_n, and passes with reg_ack low
       within the stated window. The top's unit test sweeps the fall of
       rst_n over a register write and read and checks that reg_ack stays
       low through the reset and the write is served again.
   * - SR-1
     - The resets run offers the open marker and the first beat together
       after a core reset; the first beat goes to the first container.
   * - SR-2
     - Status travels as toggles. The lanes case and the workload send short
       pairs to lanes back to back and pass.
   * - SR-3
     - Each domain sees the other's reset through soe_sync. The reset_phases
       and resets runs pass, and sign-off's crossing check passes at both
       levels (lane 115481c, top 0c868e7). The reset's assertion is
       declared as a crossing into the synchronizers' asynchronous clears,
       so that check would not tell an unsynchronized use of rst_n apart.
   * - SR-4
     - Open. Bitmap pairs are combined during load, but the clustered run
       measures 1,337 cycles, and run AND run with a run result 1,290 in the
       lane test, over the 1,100 target. Listed in the pending list.
   * - SR-5
     - Runs are (start, length minus one) everywhere; the edge run's
       full-range and single-value runs pass.

Turnaround bound review
-----------------------

The turnaround table was rebuilt with a bound for every method and result
that holds for any data, the worst data of a search in the reference model,
and estimates of two schedules without rounding at every word (Throughput
and latency in the specification). Before the lane's unit test carried the
new data, the change was worked from the specification and the change
alone. We wrote our own counter of the Lane section's rules (word stream
with beat-level jumps and pops, the converter's packer, the probe, the
merge and the result type), ran it on the table's data as described and on
the search's exact data, recomputed each step of the derivation, and built
data by hand to beat the search. No data above a bound was found. The RTL's
fixed cycles, the publish allowance, the carry schedule's rules, the
read-ahead code, galloping and the merge's ANDNOT tail were not worked.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - TR-1
     - The change removed the word stream's step rule (max(1, ceil(p / 16))
       steps for an array word, max(1, ceil(u / 8)) for a run word, one
       for a bitmap word, the larger side's for the word), on which every
       estimate rests
     - high
     - The rule is back in the Lane section's word stream paragraph
     - the lane's unit test (array_or_array_near16, run_and_run_touch9 and
       the worst pairs, timed)
   * - TR-2
     - The bounds added 22 fixed cycles and the estimates 20, and 22 came
       from two jobs only
     - medium
     - The fixed cycles are measured for every path (14 to 21 in the unit
       test, 23 for the merge in the bench) and the bounds add 23
     - the lane's unit test, whose timed jobs fail above their row's bound
   * - TR-3
     - The merge row's data (B equal to A) end both windows equal at every
       step, so the merge takes 256 steps, not 512, and 788 cycles. The
       model always counted 512
     - medium
     - The model counts window steps. The row gives A ANDNOT B with A the
       even and B the odd values. The model has no gallop, so the search's
       new merge pick (1,044 by the model) measures 840, which the
       specification says
     - merge_andnot_interleaved and r3_merge_array in the lane's unit test;
       the bench's worst-case run (tag 0x72 of release 1.0, 1,046 cycles)
   * - TR-4
     - The model took a probe beat over at most two words, but the rule
       tests every word a beat spans (one value in each of words 0 to 239
       and 241 in each of 240 to 255, AND a full bitmap, counts 496 cycles
       of compute, the model 286). The argument for 511 was wrong for beats
       over many words, and the row's data as written (16 values at the
       end of every word) take 256
     - medium
     - The model counts every word a beat spans. The argument is that a
       beat's last word is at or below the next beat's first. The row
       gives 16 values from bit 248 of every word
     - r4_probe_array in the lane's unit test (1,043 cycles)
   * - TR-5
     - The model pops a beat that ends in the jump target (run ANDNOT run,
       a jump from word 121 to 128 with B's ninth beat ending in word 128,
       counts 742 cycles of compute by the rule and 743 by the model). The
       specification did not say that the step writing w as zero takes the
       head beat, and its example gave 254 steps where the rule gives 255
     - low
     - The example now says a step and 254 pops. The model's count stays
       one cycle high on such data, above the RTL's, so the bound check is
       not weakened; open in the model
     - run_and_run_skip in the lane's unit test
   * - TR-6
     - The converter's example (240 words of 17 values and 16 of one value
       in 255 cycles) takes 271, since the words between the first and the
       last all count. The bound for runs left out the run that goes on
       into the next word
     - medium
     - Example at 271. The run bound is argued per step (a step after a
       word's first takes 16 runs, 15 of which end) and is 529 for the
       largest run result, so the run AND run row's bound is 1,584
     - r9_stream_run_and_run in the lane's unit test (1,366 cycles)
   * - TR-7
     - Most descriptions of worst data did not give their estimates when
       built as written (the bitmap pair's 779 against 786, the OR bitmap
       row's 1,260 against 1,290, the run AND run row's 1,134 against
       1,365), and a bitmap pair never gives runs
     - medium
     - Each row states its layout in full. The bitmap pair's row is for an
       array result only
     - the worst pairs in the lane's unit test, generated from the
       committed data of the search
   * - TR-8
     - Data above the search's worst in four rows, under the bounds: run OR
       run with 17 runs touching each word through runs over every word end
       (1,298 against 1,290), run OR run with 33 single-value runs in 124
       odd words (1,539 against 1,535), run ANDNOT array with the crossing
       runs against words of 241 values (1,296 against 1,282), array ANDNOT
       run with 33 values in odd words against 121 runs in even words
       (1,544 against 1,531)
     - high
     - The four pairs are the rows' worst data. Two more rows are past the
       1,520 cycles of the pair interval
     - review_or_bitmap_crossing, review_or_array_gaps,
       review_andnot_bitmap_crossing and review_andnot_array_gaps in the
       lane's unit test (1,298, 1,540, 1,296 and 1,545 cycles) and in the
       bench's worst-case run
   * - TR-9
     - The carry schedule's example holds only for array OR array; the same
       data as AND or ANDNOT go to the merge
     - low
     - The example names array OR array
     - array_or_array_halves in the lane's unit test (1,252 cycles on the
       release's schedule)
   * - TR-10
     - The read-ahead bound assumes the compute after the load. A schedule
       that combines beats as they arrive, as the bitmap pair does, writes
       each word once and in order and ends near 532 cycles for A equal to
       B with 16 values a word, under the bound's 788
     - medium
     - The bound is stated for a compute after the load only
     - the specification's wording; no test
   * - TR-11
     - The model took X as 8 + B, the specification as 8 + max(B, N); one
       word of 17 values gives 9 and 10
     - low
     - The model takes 8 + max(B, N)
     - the model's tests (make model-check)

The search, the estimates and the worst pairs were then run again on the
corrected model. Every timed job of the lane's unit test passes within its
row's bound on the RTL of release 1.0.
