Mutant tests
============

These are the survivors of the mutation checks in make signoff on cb60c57,
whose draw followed the RTL of the lane schedule and the bench time work.
The survivors of earlier draws are in the mutant survivors record.

Lane survivors
--------------

The lane's mutation check of the last whole sign-off drew its mutants in
lane 0 and left five survivors. We read the RTL around each one, worked out
what it changes at the lane's ports, and tried the bench on the check's own
mutated netlist, rebuilt with our bench and run with ``+signoff_mutant``.
One survivor is now caught by the edge run. For the other four we found no
input that shows them at the ports, and the reasons are given below. The RTL
was not changed.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place and change
     - What it changes at the lane's ports
     - Outcome
   * - 7
     - ``soe_array_merge.sv`` line 450, ``gallop_more_q`` held at 1 while
       galloping
     - nothing (repeated reads of the final window)
     - survives
   * - 20
     - ``soe_prefix_adder.sv`` line 26, carry-in term of bit 0 in the end
       code adder of run 6 in ``source_b``
     - B's run ends taken from the arrival register
     - caught by the edge run
   * - 27
     - ``soe_type_convert.sv`` line 447, ``pack_valid`` set by reset and
       start
     - nothing (a packer step of zero units)
     - survives
   * - 103
     - ``soe_type_convert.sv`` line 88, ``rd_en`` stuck at 1
     - nothing (a conversion may end a cycle sooner)
     - survives
   * - 106
     - ``soe_convert_pack.sv`` line 38, trailing-run test stuck at 1 in
       slot 7
     - nothing (the held start of a run is written more often)
     - survives

Caught
~~~~~~

Mutant 20 changes the carry out of bit 0 in ``code_adder`` of run 6 in B's
word source, which adds a run's start and length for the code of its end
(end + 1). The code is wrong unless both low bits are 1. This adder is used
only when the source joins the next beat to the head in a step and takes
that beat straight from the arrival register, and only for the run in slot
6 of that beat. As the mutant passed every run, no case drove this path
in lane 0.

The edge run now ends with a single job in lane 0: the full bitmap AND a run
list of 511 runs of two values, 8 in each of words 1 to 63 and 7 in word 0.
Each beat's first 7 runs share a word with the previous beat's last, so
every step ends B's head and joins the next beat, and at one beat a step
that beat comes straight from the arrival register. The result is an array
of 1,022 values. The unmutated lane returns it after a TURNAROUND of 415
cycles, and the mutant returns 2,702 values. From the mutation check's own
run of mutant 20::

   BENCH FAIL cycle 12628: result 46 descriptor 7200a900a8e00301 (key 0301 type 0 card 2702 beats 169 tag 72), expected 720040003fe00301 (key 0301 type 0 card 1022 beats 64 tag 72)
   BENCH FAIL cycle 12632: result 46 beat 4 data

Not caught, with the reason
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Mutant 106 sits in the slot 7 copy of the loop that finds the trailing run
of a packer step, the run that starts in the step's word and ends in a
later one. The mutated netlist forces only the trailing flag, and the
position still comes from the real trailing run, or is 0 when there is
none. So the held start is also written in run steps without a trailing
run. It is read only in the step that ends a carried run. The step that
opened that run wrote the same value in both designs, and every packer step
in between belongs to a word that the run fills, where the write guard
(carried run with no end in slot 0) blocks the write in both. We first
tried a run AND run job in lane 0 with runs carried over word edges behind
zero to two other runs of their word. It passed on the mutant and was
dropped from the bench. On a copy of the converter outside the repository,
with the same change made by hand, the converter's unit test passed all 120
cases. With the position of slot 7 forced as well, 41 cases failed, which
shows that the copy ran the changed logic::

   FAIL one_run_mid: beat 0 slot 0 holds 783, expected 1000

Mutant 7 keeps ``gallop_more_q`` at 1 after the capped probe, so the merge
goes on reading the gallop side's final window until the gallop fails. The
capped probe itself reads that window, so the extra reads return the same
word. The unmutated merge leaves the port idle in those cycles, where the
SRAM model gives an unknown word, so no unit uses the read data there. The
restart read wins in the cycle of the failure, and the load that follows
counts its own reads. Only the buffer's enable pins change.

Mutant 27 gives the packer one step in the cycle after reset and after each
start. Its size is ``take``, which is ``remaining[5:0]`` once the target is
reached, and ``remaining`` is 0 then, because a conversion ends when it has
taken the values or runs it was asked for. In the lane it is always asked
for the cardinality or run count that the bitmap unit took from the same R
words, so nothing is owed at the next start. A step of zero units writes no
beat, and the held start that it may load is written again by the step that
opens the next carried run. With the change made by hand on the copy, the
converter's unit test passed its 120 cases and its 384 over-count cases,
which start each case after a job that asked for more values than its
bitmap holds.

Mutant 103 keeps the converter's read enable high. The lane control masks
it outside the convert phase, and inside it R only reads the converter's
own address. In the cycle after start the converter then sees the word of
its previous read address as arriving, which is its first word when the two
are equal, with the right data. The conversion can end a cycle sooner. The
lane publishes a converted result after a count worked out from the unit's
word figures (PUBLISH_ALLOWANCE plus the bound less the beats), not after
the converter's done, and the drain reads each beat after it is written in
either case. So no output moves. On the hand-made copy the converter's
unit test fails on it (51 of 120 cases), because its R model checks the
address of every read::

   FAIL one_value: word 1 read, below the first word 4

Bench time
~~~~~~~~~~

Each run was timed in turn on one core from the repository's root, before
with the kept bench of the last sign-off and after with the bench rebuilt
on the check's netlist with no mutant chosen. The after build still held
the carried-run job that was later dropped, about 70 cycles.

.. list-table::
   :header-rows: 1

   * - Run
     - Before (s)
     - After (s)
   * - test=basic, stall, seed=2
     - 3.88
     - 3.95
   * - test=edge, stall, seed=3
     - 1.37
     - 1.45
   * - test=bad, stall, seed=4
     - 1.93
     - 2.03
   * - test=workload
     - 7.86
     - 7.91
   * - test=turnaround
     - 3.00
     - 3.08
   * - test=registers, stall, seed=5
     - 2.22
     - 2.10
   * - test=resets, stall, seed=6
     - 1.19
     - 1.21
   * - test=reset_phases
     - 2.66
     - 1.71
   * - all runs
     - 24.1
     - 23.4

The edge run grew by about 0.08 s. The other differences are noise of a
shared machine. The sign-off bench check, which runs three at a time on a
loaded machine, noted 68 s for the runs added up, against 55 s in the last
whole sign-off. Both are over the bench's 40 s.

Mutation check
~~~~~~~~~~~~~~

The check was run on commit 713bc1b with ``--only design,bench,mutants`` and
``-j 4``. Design, bench and mutants passed, and every run passed with no
mutant chosen. Mutant 20 is caught by the edge run, which lifts the draw
over all modules from 27 to 28 of 30. The control draw is unchanged. The
check's log, with the two draws' lines from its report::

   PASS  design       14 of 14 items passed, 6 s
   PASS  bench        11 of 11 items passed, 314 s
   PASS  mutants      2 of 2 items passed, 727 s
   all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)
   control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent, 1 set aside)
   SIGNOFF PARTIAL soe_lane (not signed off): 3 passed

.. list-table::
   :header-rows: 1

   * - Draw
     - Last whole sign-off
     - 713bc1b
   * - all
     - 90.0% (27 of 30)
     - 93.3% (28 of 30)
   * - control
     - 90.0% (18 of 20)
     - 90.0% (18 of 20)

The survivors left are 7 and 27 (all) and 103 and 106 (control).

What was not run
~~~~~~~~~~~~~~~~

The top's bench, gatesim and coverage were not run. The reasons for
mutants 7, 27, 103 and 106 rest on reading the RTL and on the runs above,
not on a proof.

Top level
---------

The top's mutation check on e3347d0 left five survivors in the draw over all
modules (25 of 30 caught, against a bar of 26). Each sits in one lane
instance, and the round-robin lane choice decides which jobs that lane ever
sees, so a case that exposes a fault in lane 0 can miss the same fault in
lane 4. The edge run now ends with the lane copies case, which it sends to
each lane in turn with LANE_ENABLE set to that lane alone. The case is
written by the case generator from the reference model and holds four run
list jobs:

.. list-table:: Lane copies case
   :header-rows: 1

   * - Key
     - Job
     - Result
   * - 1 (tag 0x30)
     - 96 runs of three values in 12 beats, each beat ending with two runs
       in the word where the next beat starts, AND the full range
     - run list of 96
   * - 2 (tag 0x30)
     - 11 runs of 100 values, each crossing from bit 200 of an even word
       into the next word, AND the full range
     - run list of 11
   * - 3 (tag 0x31)
     - one run of 17 to 31 values in each of words 0 to 39, OR a single
       value in every ninth word
     - array of 970
   * - 4 (tag 0x31)
     - the same in words 0 to 22
     - array of 562

Caught
~~~~~~

Mutant 12 forces the carry out of bit 0 in the code adder of run 5 of
``u_lane_2.bitmap_unit.source_a``. That adder gives the end code
(start + length + 1) of a run taken straight from the arrival register,
in the step where the head beat ends in the word that the next beat starts
in. With the mutant the code is two too high whenever both the start and
the length field are even. Key 1 is built for this: every beat's runs 0 to
5 lie in the word where the previous beat ends, above its two runs there,
and all fields are even. Lane 2's copy of key 1 fails::

   BENCH FAIL cycle 13353: result 54 descriptor 30000c0013020001 (key 0001 type 2 card 304 beats 12 tag 30), expected 30000c0012020001 (key 0001 type 2 card 288 beats 12 tag 30)

Mutant 14 drops ``start`` from the reset of the converter's fill shadow in
lane 4. The shadow follows the packer's fill so that a step that fills two
beats gets its free cycle. Without the reset the shadow keeps the fill that
the previous conversion left, and the bubbles then fall on the wrong steps.
Keys 3 and 4 give steps of 17 to 31 values each, so that the fill decides
which steps fill two beats, and they follow the run list conversions of keys
1 and 2 in the same lane. Lane 4's copy of key 3 returns wrong beats::

   BENCH FAIL cycle 14642: result 64 beat 8 data

The edge case has 46 results, so results 54 and 64 are key 1 in lane 2 and
key 3 in lane 4. Both lines are from the edge run in the mutation check
below. With the mutant off, the lane copies pass in all six lanes.

Not caught, with the reason
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Mutant 3 holds bit 7 of the B holding register's address at 0 in lane 4. The
holding register loads ``convert_address``, which is the converter's beat
number shifted right by one with a 0 on top, so its bit 7 is already 0 in
every cycle in which the register is used. A converted result has at most
256 beats, and beat k is written at address k / 2, which is below 128. No
input can make this mutant differ from the design.

Mutant 18 holds ``below`` of segment bound 0 at 1 in one term of lane 5's
window thermometer. The mutated netlist shows that the term is rank 3
(``reached[0][3]``). Bound 0 is the carry of a run from the previous word, so
it is 0 or 1, and its block is 0. In window 0 the term is then
``at[0] & covers[3]``, which is 1 for a bound of 0 or 1, and in every later
window ``below`` is 1 already. The term is 1 in every cycle with or without
the mutant. Key 2 carries a run into 11 of the words that lane 5 converts,
and the edge run passes with the mutant, as expected.

Mutant 28 holds the chip enable of the high half of lane 5's buffer B at 1.
Writes are unchanged, because every write strobe of B comes with its enable.
The extra accesses are reads of the address that the steering gives in idle
cycles. The simulation model returns an unknown value after an idle cycle,
and the bench passes with it, so no result depends on those reads. The
specification sets no rule on the buffers' enables, so the bench
has nothing to check them against. This is a power-only change, as the
Mutant survivors record says under Open.

Bench time and mutation check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Only the edge run changed. The lane copies add 5 us of simulated time to
it, about 4,300 cycles, and nothing to the other runs. Wall times depend on
the load of the machine, which was shared during both runs (the unchanged
basic run moved from 8.0 s to 9.8 s on the RTL), so the simulated time is
the better measure.

.. list-table:: Edge run
   :header-rows: 1

   * - Build
     - Before (e3347d0)
     - After
   * - simulated time
     - 14 us
     - 19 us
   * - RTL, bench check
     - 3.7 s
     - 5.0 s
   * - mutated netlist, no mutant on
     - 2.1 s
     - 3.6 s
   * - all eight runs, RTL
     - 53.6 s
     - 60.8 s

Every run printed BENCH PASS on the RTL and on the mutated netlist with no
mutant on. The mutation check of the top (design, bench and mutants only)
drew the same 30 and 20 mutants as before:

.. list-table::
   :header-rows: 1

   * - Draw
     - Before (e3347d0)
     - After
   * - top, all
     - 83.3% (25 of 30)
     - 90.0% (27 of 30)
   * - top, control
     - 90.0% (18 of 20)
     - 90.0% (18 of 20)

The check then failed only on the pending row of the top's mutants, under
which nothing failed any more::

   FAIL  mutants      2 of 3 items passed, 928 s
           fail pending/all: nothing fails under the pending row soe_top*:mutants:all: remove the row

With the row removed, the same check on the next commit passes, with the
same verdicts::

   PASS  mutants      2 of 2 items passed, 934 s

The control survivors (108 and 109 in lane 3) and the ECO variant of the
top, which has the same RTL and bench, were not looked at here.

Both levels on the merged bench
-------------------------------

The two sets of cases were merged into one edge run, and make signoff on a
clean checkout of b4db76a judged them in all four whole runs. The draws and
verdicts match the runs above: the lane catches 93.3% of the full draw (28
of 30) and 90.0% of the control draw, the top 90.0% and 90.0%. The
survivors left are the lane's 7, 27, 103 and 106 and the top's 3, 18, 28,
108 and 109. The sign-off command did not try the top's survivors for
differences that no output uses ("the design is too large"), so the
arguments above for 3, 18 and 28 rest on reading the RTL and on the runs
named, not on a proof. The top's control survivors 108 and 109 were not
studied.

Unit tests for the top's control survivors
------------------------------------------

The top's control draw in make signoff on b4db76a left mutants 108 and 109,
both in lane 3, and the lane's control draw left 103 among others. We took
each one to the unit test of its module and ran that test on the RTL and on
a copy of the RTL outside the repository, with the mutant made by hand as
the check's mutated netlist wires it. The RTL was not changed.

Mutant 108 forces ``!b_clear || a_hint > b_hint`` to 1 where
``soe_bitmap_unit.sv`` chooses ``hint_skip`` (line 197). Where both sides of
an AND qualify for a skip, the stream then goes to A's next word even when
B's is higher. B still qualifies there, so the stream writes that word as
zero and jumps again to B's word. The result words do not change, only the
steps and the set of R words written, and the unit test checked neither. It
now follows the word stream's rules of the specification (Lane section)
from word 0 for every stream case, with the pops of each side after a jump,
and compares the R words that the rules give with the words written. The
rules are taken with every next beat read in time. A late next beat may
also hold the stream at w + 1, so a change in the sides' read timing can
fail the check on a correct unit. The specification does not say whether a
side pops a beat in the step that jumps. The reference pops none there and
the unit pops one, and both readings give the same words in all 356 cases.

Two AND cases are built for this mutant, one of two arrays and one of two
run lists. A meets every fourth word and B every eighth, so in each word
8k + 1 both sides qualify, A for word 8k + 4 and B for word 8k + 8. The RTL
writes 65 words in 65 steps (74 cycles), and the mutant writes 97 in 97
steps (106 cycles). The existing case skip_run_spans_target fails on it as
well, with one word too many. From the run on the copy::

   ERROR: skip_run_spans_target: R word 10 written, though the stream passes over it
   ERROR: skip_both_qualify_a_lower: R word 4 written, though the stream passes over it
   ERROR: skip_both_qualify_a_lower: 32 R words written against the stream's rules
   ERROR: skip_both_qualify_runs: 32 R words written against the stream's rules
   356 cases, 3 failed

The first case, run again with one expected bit flipped, now also has one
word of the reference flipped, and the unit test fails unless the new check
reports it::

   ERROR: bitmap_and_bitmap: R word 0 written, though the stream passes over it

Mutant 109 forces ``odd_valid[7]`` to 1 in the packer's trailing-run test
(``soe_convert_pack.sv`` line 38), so a run that opens in slot 7 of a step
and goes on into the next word is never taken as trailing. Its start is not
held, and the carried run of the next word is written with the start that
the register held before. This shows at the converter's write port. The
converter's unit test already failed on it in 5 of its 120 cases
(runs_short, runs_dense_words and sweep_runs_1, 7 and 10), where random runs
happen to put a trailing run in slot 7. Two cases now do it on purpose.
trailing_slot_7 has 8 runs in every other word, the last one from bit 250
into the next word, and trailing_slot_7_late has 24, so that the trailing
run is the eighth of the word's second step. Both fail on the copy from
their first carried run::

   FAIL trailing_slot_7: beat 0 slot 14 holds 62208, expected 250
   FAIL trailing_slot_7_late: beat 2 slot 14 holds 62208, expected 506
   115 passed, 7 failed

Mutant 103 keeps the converter's read enable at 1. On the copy the
register's output is ORed with 1 for every reader, as in the mutated
netlist, and the converter's unit test fails 47 of its 122 cases, because
its R model checks the address of every read and counts reads outside a
job. The 120 cases of the earlier record give 46 failures here, not 51. The
unit test stops after its main case file, so the over-count and bad cases
were not run on the copy::

   FAIL one_value: word 1 read, below the first word 4
   FAIL sweep_runs_1: 2 reads, writes or done pulses while idle
   75 passed, 47 failed

.. list-table::
   :header-rows: 1

   * - Mutant
     - Unit test
     - Failing cases on the copy
     - Seen failing
   * - 108 (top)
     - bitmap and run unit
     - skip_both_qualify_a_lower, skip_both_qualify_runs,
       skip_run_spans_target
     - yes
   * - 109 (top)
     - type converter
     - trailing_slot_7, trailing_slot_7_late and 5 earlier cases
     - yes
   * - 103 (lane)
     - type converter
     - 47 of 122
     - yes

Both unit tests pass on the RTL. Their wall times, build included, were
taken on two cores of a machine that another long job was using:

.. list-table::
   :header-rows: 1

   * - Unit test
     - Before (s)
     - After (s)
   * - bitmap and run unit (354, then 356 cases)
     - 35.7
     - 34.9
   * - type converter (120, then 122 cases)
     - 38.6
     - 41.7

The sign-off's mutation check runs the benches of the top and the lane,
not the unit tests, so all three mutants still survive there and the draws'
figures do not change. Mutant 108 changes no result, only the steps of a
stream job. Mutant 109 is also caught by the top's bench since the lane
copies case got a run list with trailing runs in slot 7 (next section). The
mutants were made by hand on copies of the RTL and not
run from the mutated netlist.

Lane copies: a trailing run in slot 7
-------------------------------------

Control mutant 109 of the top holds ``odd_valid[7]`` at 1 in the test for
the trailing run of lane 3's converter packer (``soe_convert_pack.sv`` line
38). A run that opens in slot 7 of a packer step and goes on into the next
word is then not taken as trailing, its start is not held, and the carried
run in the next word is written with the start held from an earlier run.
Lane 3 never got a run list result with such a run in the top's bench.

The lane copies case now has a fifth job (key 5, tag 0x32), which every
lane runs in turn after the other four. It is the full range AND a run list
of 96 runs of two values, 10 bits apart. Words 0, 2 and 4 hold 8 runs and
words 6, 8 and 10 hold 24, and in each of them the last run goes from bit
250 to bit 3 of the next word. That run is the eighth of the word's first
step in the 8-run words and the eighth of the second step in the 24-run
words, so it sits in slot 7 in both. The result is the same run list (96
runs in 12 beats, 240 values). The job is placed after keys 3 and 4, so the
fill left by the run list conversions before them, which mutant 14 depends
on, does not change. The case is written again by the case generator from
the reference model.

With mutant 109 on, lane 3's copy of key 5 fails in the six beats that end
with a carried run. The carried run takes the start 0x14c8 (5,320), which
is the start of key 2's last run in the same lane::

   BENCH FAIL cycle 15489: result 66 beat 0 data
     got      ec3b14c80001003c00010032000100280001001e000100140001000a00010000
     expected 000900fa0001003c00010032000100280001001e000100140001000a00010000
   BENCH FAIL cycle 15490: result 66 beat 1 data
   BENCH FAIL cycle 15491: result 66 beat 2 data
   BENCH FAIL cycle 15498: result 66 beat 5 data
   BENCH FAIL cycle 15502: result 66 beat 8 data
   BENCH FAIL cycle 15506: result 66 beat 11 data
   BENCH FAIL test edge: 6 failed checks

Result 66 is the 20th of the lane copies (47 results come before them),
which is key 5 in lane 3. Every bench run printed BENCH PASS on the RTL, and
the edge run passed on the mutated netlist with no mutant chosen.

Only the edge run changed. The wall times below are the median of three
runs on one core of a shared machine, before and after the case change.

.. list-table:: Edge run
   :header-rows: 1

   * - Measure
     - Before
     - After
   * - cycles (FIGURE cycles)
     - 16,629
     - 17,233
   * - simulated time at the finish
     - 20 us
     - 20 us
   * - RTL
     - 4.61 s
     - 4.79 s
   * - mutated netlist, no mutant chosen
     - 2.64 s
     - 2.73 s

The job adds 604 cycles, about 100 a lane and 0.7 us at the 1.176 ns
clock. The finish time is printed rounded to the microsecond, so it does
not show the change. The sign-off bench check noted 59 s for all runs
added up, against 61 s in the last whole sign-off, which is within the
noise of the machine.

The top's mutation check (lock, design, bench and mutants, ``-j 4``) drew
the same 30 and 20 mutants as the last whole sign-off. Only mutant 109
changed its verdict, and it is caught by the edge run::

   PASS  bench        12 of 12 items passed, 226 s
   PASS  mutants      2 of 2 items passed, 925 s
   all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
   control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Draw
     - Last whole sign-off
     - After
   * - top, all
     - 90.0% (27 of 30)
     - 90.0% (27 of 30)
   * - top, control
     - 90.0% (18 of 20)
     - 95.0% (19 of 20)

The survivors left are 3, 18 and 28 (all) and 108 (control). The lane's
mutation check, the ECO variant of the top, gatesim and coverage were not
run for this change.

Proofs on the release's RTL
---------------------------

The last whole sign-off (make signoff on b4db76a) left five survivors: lane
7, 27 and 106 and top 3 and 18. We tried a sequential equivalence proof of
each, with ``bash tools/mutant_equivalence.sh NAME`` comparing the mutated
module with the unmutated one at its ports. Each mutant was applied as the
check's mutated netlist wires it, and each attempt had 20 minutes
(``EQUIV_BUDGET_S=1200``) on cores 11 to 14. The engines are the
equivalence check from a reset, ABC's pdr from every register at 0 with
every input free in every cycle, and the induction step over the register
pairs. Every entry has a bad twin that changes a port, and each engine has
to report it as a difference.

Reading the mutants
~~~~~~~~~~~~~~~~~~~

The mutated netlist shows where each switch enters the logic.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Switch in the mutated netlist
     - Edit made for the proof
   * - lane 7
     - ORed into ``gallop_more_q & (gallop_next_index < ...)``, the next
       state of ``gallop_more_q`` in GALLOP
     - ``gallop_more_q <= 1'b1`` in GALLOP (the old lane8 entry)
   * - lane 27
     - the value that reset and start load into ``pack_valid``
       (``pack_final`` is not touched)
     - ``pack_valid <= 1'b1`` under ``!rst_n || start``
   * - lane 106
     - ORed into the slot 7 term of the chain that builds ``trailing``,
       while the select of ``trailing_position`` keeps the unmutated term
     - ``trailing`` set at ``r == 7``, the position left as it is
   * - top 3
     - ANDed, inverted, with bit 7 of ``hold_b_address & {8{hold_write_b}}``
     - bit 7 of that term set to 0 (the old top3 entry)
   * - top 18
     - ORed into ``below`` of bound 0 in the term with no ``earlier``
       and with ``covers[3]`` (k = 0, m = 3), and every reader of
       ``reached[0][3]`` takes the mutated wire
     - ``reached[0][3]`` of bound 0 held at 1

Lane 106 is thus weaker than a stuck condition in RTL, which would also
move the position to slot 7. That stronger change is the bad twin.

The converter's write data reach A or B only with ``convert_wr_en``, in the
lane control's writes and in its holding registers. The converter and its
packer are therefore compared through ``soe_type_convert_writes`` and
``soe_convert_pack_writes`` in ``tests/equivalence``, which show
``wr_data`` ANDed with ``wr_en`` and every other port as it is. Lane 27
needs this, because its packer step during reset clears the beat under
construction, which the unmutated packer keeps from power-up and which
``wr_data`` shows while nothing is written.

Top mutant 3
~~~~~~~~~~~~

The lane control (``soe_lane_ctrl``) was compared by the equivalence check
from a reset, as on the earlier RTL, and it is proved equal in one minute.
The bad twin drops bit 0 of the term instead, and the check found
``b_address[0]`` differing 18 cycles after the reset::

   mutant_equivalence: top3 changes no output of soe_lane_ctrl
   mutant_equivalence: bad_top3 differs from soe_lane_ctrl at its ports

Lane mutant 7
~~~~~~~~~~~~~

The merge was compared through ``soe_array_merge_reads``, which answers a
read with a free word and an idle cycle with another free word. Neither
engine gave an answer in 20 minutes. The equivalence check ran out of time
while ``gallop_more_q`` still differed under a register pairing that the
names do not give, and pdr had no answer when it was stopped.

We found no simple condition for the step. After the capped probe the
unmutated merge is still galloping, with ``gallop_more_q`` at 0, while the
mutant reads the final window twice more. Until the capped probe is
checked, the two sides differ in ``gallop_more_q``, the read enables, the
wrapper's read flags and the gallop's arrival and check registers, and the
last three keep their values after the gallop until the next one starts.
The step's condition (pairs apart equal, or named registers of the
unmutated side at 0) cannot say this, because the unmutated merge is in the
middle of its gallop then. The mutant stays undecided.

The bad twin drops the cap on the gallop's probe index, so that a probe
past the last window puts its own address on ``rd0_addr`` or ``rd1_addr``.
The equivalence check found it in 16 seconds and pdr in 66 seconds.

Lane mutant 27
~~~~~~~~~~~~~~

The converter differs from its mutant at its own ports. The equivalence
check found a difference on the written data in 41 seconds, 22 cycles after
its reset. Its waves were hard to follow, because the two sides start from
different power-up values, so we ran a bounded check (ABC's bmc3, to 30
cycles) on the pdr engine's miter for a trace. It failed at cycle 8:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Inputs
     - Both sides
     - Mutant only
   * - 0
     - start, cardinality 1
     -
     -
   * - 1
     -
     -
     - packer step of zero units
   * - 4
     - reset and start together
     - a word moves into the step stage, where it counts 32 values
     -
   * - 5
     - start, cardinality 32
     -
     - packer step of zero units
   * - 6
     - start again, cardinality 0
     - ``remaining`` is 32 and ``pull_count`` 32, so ``take`` is 32
     - packer step of zero units
   * - 7
     -
     -
     - packer step of 32 stale values
   * - 8
     -
     -
     - a beat written (``wr_en`` high)

A start that finds values still owed gives the mutant a packer step of
``take`` units, 32 here. The over-count cases of the converter's unit test
(Mutant survivors, Third part) fail for the same reason.

The lane does not drive these inputs, as far as its RTL shows.
``convert_start`` is ``convert_start_pulse``, a one-cycle pulse on the move
from DECIDE to CONVERT, so there is one start a job. A job ends only after
the converter's done (the lane control's assertion ``converter_ends_first``,
which the bench checks), so every start finds the converter idle. It is
then either fresh from reset, with ``remaining`` at 0, or past a job that
reached its target, whose final step took the rest of ``remaining``. The
target is reached because the lane asks for ``unit_cardinality`` or
``unit_runs``, which the bitmap unit counted in the same R words, and the
converter starts at ``unit_first_word`` and reads unwritten words as zero.
With ``remaining`` at 0, ``reach_target`` holds and ``take`` is 0, so the
extra step has zero units and writes nothing. A held start that it loads
in run mode is written again by the step that opens the next carried run.

The converter's reset is the lane's ``rst_n`` through one register, low for
at least 34 cycles (40 ns, Specification, Minimum reset lengths). The stale
``take`` of the first reset cycle is 0 from the second on, and the packer
does not write during reset. None of this is proved.

The bad twin packs one unit more in every step (``take + 1``), and the
equivalence check found it in 34 seconds.

Lane mutant 106
~~~~~~~~~~~~~~~

At the packer, through ``soe_convert_pack_writes``, pdr found a difference
in 20 seconds:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Packer step
     - Held start, unmutated
     - Held start, mutant
   * - 0
     - run step whose run in slot 2 leaves the step
     - written, 1
     - written, 1
   * - 1
     - run step with one whole run in slot 9, nothing carried
     - 1
     - written, 0
   * - 2
     - value step
     - 1
     - 0
   * - 3
     - run step with a carried run in slot 0
     - 1 read
     - 0 read
   * - 4
     - the beat is written
     - start 1
     - start 0

In the converter the step that opens a carried run is the last step of its
word, since the run reaches the word's end, and the next step is the first
of the following word, which carries that run. Steps in between belong to
words that the run fills, and the write guard blocks them on both sides.
The mode is fixed for a job, and the first word of a job carries nothing
because start clears ``head_previous``. So the converter never gives a step
that reads the held start after a step that the mutant writes and the
unmutated packer does not. In the trace the step after the opening step
carries nothing, and a value step falls between run steps, and the
converter does neither.

At the whole converter (``lane106_convert``) neither engine gave an answer.
The equivalence check ran out of time with ``held_start`` differing under
a guessed pairing, and pdr had no answer when it was stopped. A condition
for the step would have to say that the next run step past the guard opens
a run, which depends on the words in the pipeline and not on a few control
registers, so we did not write one. The mutant stays undecided at the
converter.

The bad twin forces the whole slot 7 test, position included. pdr found it
at the packer in 20 seconds, and the equivalence check at the converter in
75 seconds (56 cycles after reset). pdr gave no answer on the bad twin at
the converter in 20 minutes. On lane 27, whose difference the bounded check
reaches at cycle 8, it had found nothing after 10 minutes, when we stopped
it. Its silence at the converter therefore says nothing about 106.

Top mutant 18
~~~~~~~~~~~~~

The window thermometer (``soe_convert_window``) has no registers, and pdr
found the difference at once. With bound 0 at 256 (block 32) and window 8,
``reached[0][3]`` is 0 in the unmutated thermometer and 1 in the mutant.
In the converter bound 0 is the carry alone, since its sum tree in
``soe_convert_prefix`` has no terms. Its block is then 0 and its offset 0
or 1, and ``reached[0][3]``, which is ``(window > 0) | (window == 0 &
offset <= 3)``, is 1 in every window.

At the converter pdr gave no answer in 20 minutes, and the equivalence
check ran out of time with a select stage register (``held_bits``)
differing under a guessed pairing. The induction step proved it in 207
seconds, with every register pair equal and bits 1 to 8 of
``step_bound[0]`` of the unmutated side at 0. That condition holds at the start of zeros, and the step keeps
it because ``step_bound`` loads only ``count_bound``, whose bound 0 is the
carry::

   step: 3607 register bits paired, apart: none, zero: convert.step_bound[8:1]
   Solving problem with 395962 variables and 1051135 clauses..
   SAT proof finished - no model found: SUCCESS!
   mutant_equivalence: top18_convert changes no output of soe_type_convert_writes

The bad twin holds the same term of bound 1 at 1, which can exceed 3 in
window 0. The step fails on it in 15 seconds (at the select stage's
``held_bits``, ``held_nibbles`` and ``held_rank``), and the equivalence
check finds the difference in 37 seconds, 20 cycles after reset. pdr gave
no answer on it in 20 minutes.

Like pdr, the step starts from every register at 0. ``step_bound`` has no
reset, so the proof does not cover a power-up in which bound 0 holds more
than 1, which lasts until a word first enters the step stage.

Earlier entries
~~~~~~~~~~~~~~~

The edits of lane 97 and lane 5 no longer matched the RTL. Lane 97 now
removes the reset of ``count_addr``, and its bad twin loads
``first_word - 8'd2`` at start. Lane 5 uses the loop index ``r``. The
wrapper ``soe_lane_ctrl_b_pins`` needed the lane control's newer port
``unit_first_word``. Lane 97 is
proved equal again by the step in 42 seconds, and its bad twin fails the
step at ``count_addr``. The older lane 106 (B's write strobe) is proved
equal by pdr in 172 seconds, and its bad twin differs in 14 seconds. Lane 5
had no answer from pdr in 20 minutes, as on the older RTL.

Results
~~~~~~~

The times are those of the first runs, on a shared machine. Every entry
that ends within a few minutes was run once more with the script as
committed, and each gave the same outcome.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Module
     - Engine
     - Outcome
     - Time
   * - top 3
     - ``soe_lane_ctrl``
     - equivalence check
     - proved equal
     - 1 min
   * - top 3, bad twin
     - ``soe_lane_ctrl``
     - equivalence check
     - difference
     - 17 s
   * - lane 7
     - ``soe_array_merge_reads``
     - pdr
     - undecided after 20 min
     - 20 min
   * - lane 7
     - ``soe_array_merge_reads``
     - equivalence check
     - undecided after 19 min
     - 19 min
   * - lane 7, bad twin
     - ``soe_array_merge_reads``
     - equivalence check
     - difference
     - 16 s
   * - lane 7, bad twin
     - ``soe_array_merge_reads``
     - pdr
     - difference
     - 66 s
   * - lane 27
     - ``soe_type_convert_writes``
     - equivalence check
     - difference found
     - 41 s
   * - lane 27
     - ``soe_type_convert_writes``
     - pdr
     - stopped, no answer
     - 10 min
   * - lane 27, bad twin
     - ``soe_type_convert_writes``
     - equivalence check
     - difference
     - 34 s
   * - lane 106
     - ``soe_convert_pack_writes``
     - pdr
     - difference found
     - 20 s
   * - lane 106, bad twin
     - ``soe_convert_pack_writes``
     - pdr
     - difference
     - 20 s
   * - lane 106
     - ``soe_type_convert_writes``
     - equivalence check
     - undecided after 20 min
     - 20 min
   * - lane 106
     - ``soe_type_convert_writes``
     - pdr
     - undecided after 20 min
     - 20 min
   * - lane 106, bad twin
     - ``soe_type_convert_writes``
     - equivalence check
     - difference
     - 75 s
   * - lane 106, bad twin
     - ``soe_type_convert_writes``
     - pdr
     - undecided after 20 min
     - 20 min
   * - top 18
     - ``soe_convert_window``
     - pdr
     - difference found
     - 3 s
   * - top 18, bad twin
     - ``soe_convert_window``
     - pdr
     - difference
     - 3 s
   * - top 18
     - ``soe_type_convert_writes``
     - pdr
     - undecided after 20 min
     - 20 min
   * - top 18
     - ``soe_type_convert_writes``
     - equivalence check
     - undecided after 20 min
     - 20 min
   * - top 18
     - ``soe_type_convert_writes``
     - step, bound 0 at most 1
     - proved equal
     - 207 s
   * - top 18, bad twin
     - ``soe_type_convert_writes``
     - step, bound 0 at most 1
     - step fails
     - 15 s
   * - top 18, bad twin
     - ``soe_type_convert_writes``
     - equivalence check
     - difference
     - 37 s
   * - top 18, bad twin
     - ``soe_type_convert_writes``
     - pdr
     - undecided after 20 min
     - 20 min

What was not run
~~~~~~~~~~~~~~~~

Each proof covers one module at its ports, not the lane or the top, and
takes the converter's write data and the merge's read data as the wrappers
describe them. pdr and the step start from every register at 0. The
arguments that the lane never drives the inputs of the differences found
for lane 27 and lane 106 rest on reading the RTL, including an assertion
that only the bench checks. The bounded check that gave lane 27's trace
was run by hand on the pdr engine's miter and is not part of the script.
No RTL or bench file changed, so the mutation check was not run again.
Lane 7 at the merge and lane 106 at the converter stay undecided.
