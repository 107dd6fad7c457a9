Mutant survivors
================

The lane's mutation check drew seven mutants that every bench run passed, and
the top's drew five more. We read the RTL around each of them, worked out
what it changes at the ports, and either gave the bench a case that fails on
it or wrote down why no test can see it. The RTL was not touched. The lane's
seven were done first; lane 104 and the top's five are in the second part.

Each mutant was applied by hand to a copy of the RTL outside the repository.
To avoid one eight-minute simulator build per mutant, the copy held all seven
at once, each behind its own run-time switch, with every switch off giving
the frozen RTL. A probe bound into that copy hashed every lane port and the
top's result, completion and ready outputs each cycle, valid or not, so that
a run could be compared with the unmutated one cycle by cycle. The probe and
the switches never entered the repository.

Caught
------

Mutant 15 (``soe_bitmap_expand.sv`` line 50, bit 6 of field 2's code stuck
at 0 in the touching-run compare of ``expand_a``) changes the word stream's
run expansion on side A. Two runs that touch at a value whose low byte has
bit 6 set keep their shared boundary, which the decoder then merges, and two
runs whose end and start bytes differ only in bit 6 are taken as touching.
No case had either pattern in fields 0 to 3 of an A beat, so the probe saw no
difference at all in any run. The edge case now ends with query 0x17: a run
list with runs (90, 13) and (104, 10) at the start of beat 0 and (778, 5) and
(848, 3) at the start of beat 1, ANDed with the full range and with a bitmap.
The edge run fails on the mutant::

   BENCH FAIL cycle 12739: result 44 descriptor 1700020010620001 (key 0001 type 2 card 262 beats 2 tag 17), expected 1700020004420001 (key 0001 type 2 card 68 beats 2 tag 17)
   BENCH FAIL cycle 12740: result 44 beat 0 data

Not caught, with the reason
---------------------------

Mutant 5 (``soe_convert_pack.sv`` line 75, the open-run test stuck at 1)
sits in an unrolled loop of eight slots. Stuck in every slot, or in any slot
from 1 to 7, it is caught by the edge run (result 15, the full-range run AND
the full range) and by the basic and dropped_first runs. Only slot 0 passes,
and the mutated netlist of the check shows that slot 0 is the copy drawn (its
switch is ORed into the slot 0 term). In slot 0 a real open run in a later slot still
wins the loop, so the held start is only written more often, in steps with
no open run. The held start is read in the step that closes a run from an
earlier word, and every step between the run's opening and that step keeps
the run open in slot 0, which the write guard blocks. The 108 unit cases of
the converter, which include full words, long runs and word-edge runs, pass
with slot 0 stuck, and the probe saw no change in any bench run.

Mutant 8 (``soe_array_merge.sv`` line 450, ``gallop_more_q`` held at 1 while
galloping) adds probe reads of the final window after the capped probe. A
gallop ends at the first failed probe, and the capped probe always fails
(its window counts as ending above every value), so the extra reads are never
checked, and the restart read has priority in the cycle of the failure. They
change only the buffer's read pins. No port differed in any run.

Mutant 27 (``soe_type_convert.sv`` line 404, ``pack_valid`` set by reset and
start) gives the packer one step in the cycle after start. That step takes
``take``, which is ``remaining[4:0]`` while ``remaining`` is 0, and
``remaining`` is 0 after reset and after every conversion, since the count
handed to the converter is the cardinality or run count of the same R words.
A step of zero units writes nothing, and the held start that it may load is
overwritten before any carried run reads it. No port differed in any run.

Mutant 97 (``soe_type_convert.sv`` line 200, reset of ``count_addr`` lost)
leaves ``count_addr`` unknown until the first start, which sets it to 255.
It is read only through ``count_valid``, which reset clears and which stays
low until a conversion runs. No port differed in any run.

Mutant 103 (``soe_type_convert.sv`` line 85, ``rd_en`` stuck at 1) opens R
for the converter's reads in every cycle of the convert phase; in other
phases the lane control masks it. When the converter's last read address was
0 (after reset, or after a conversion that read all 256 words), word 0 of R
is taken one cycle early, with the right data. A conversion can then end a
cycle sooner. The specification gives the converter's time only as about 8
cycles of fill, so this is left free. The probe saw lane outputs move earlier
in the clustered and edge runs, and every result was right.

Mutant 104 was left open in this round and is caught since the second part.

.. list-table:: Survivors
   :header-rows: 1

   * - Mutant
     - What it changes at the lane's ports
     - Test that catches it
     - Seen failing
   * - 5
     - slot 0 copy: nothing (slots 1 to 7: start of a run carried over a
       word edge)
     - slots 1 to 7: edge run, ``result 15 beat 0 data``; slot 0: none
     - slots 1 to 7 yes, slot 0 no
   * - 8
     - nothing (extra reads of a window nobody uses)
     - none
     - no
   * - 15
     - values of A's run list around touching runs or runs 64 apart
     - edge run, query 0x17, ``result 44 descriptor``
     - yes
   * - 27
     - nothing (a packer step of zero units)
     - none
     - no
   * - 97
     - nothing (register unread until it is set)
     - none
     - no
   * - 103
     - conversions may end one cycle earlier
     - none (timing left free)
     - no
   * - 104
     - A's word stream takes extra cycles, also where each word meets at
       most 8 runs
     - lane_jobs run, word rate (second part)
     - yes

Bench time
----------

.. list-table::
   :header-rows: 1

   * - Measure
     - Before
     - After
   * - signoff bench note, runs added up
     - 116 s
     - 80 s
   * - the nine runs in turn on one core, unmutated bench
     - 66.7 s (edge 4.29 s)
     - 67.7 s (edge 4.44 s)

Sign-off runs three at a time and adds up their wall times, which follow the
load of the machine, so its two notes differ by more than the change. The
one-core figures come from one unmodified build of the bench, run once with
the cases before the change and once with them after it, and the edge run
grew by about 0.15 s. Every figure is over the 40 seconds that the bench is
meant to take, before this change as after it.

Sign-off
--------

The mutation check was rerun on the lane with ``--only
lock,design,bench,mutants``. Mutant 15 is now caught by the edge run, which
lifts the draw over all modules from 26 to 27 of 30. The other six stay as
survivors::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 11 s
   PASS  bench        12 of 12 items passed, 637 s
   PASS  mutants      2 of 2 items passed, 1387 s
   all pass 90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 1 set aside)
   control pass 85 % (at least 70), 17 of 20 caught (0 others proved equivalent, 1 set aside)
   SIGNOFF PARTIAL soe_lane (not signed off): 4 passed

The top's bench was run with ``--only lock,design,bench`` on
``signoff/soe_top.toml`` and still passes::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 8 s
   PASS  bench        13 of 13 items passed, 234 s
   SIGNOFF PARTIAL soe_top (not signed off): 3 passed

What was not run
----------------

The lane unit tests were not rerun, since only the edge case and its
generator changed. The model's own tests (``make model-check``, 16 of 16)
pass with the regenerated edge case. The slot 0 copy of mutant 5 and mutants 8, 27 and 97 rest
on the reasoning above and on the bench and unit runs, not on a proof.

Second part: lane 104 and the top's survivors
---------------------------------------------

The top's mutation check places each mutant in one lane instance, so the
copy of the RTL held the six mutants behind run-time switches keyed on the
instance path (104 on ``source_a`` of every lane, as the lane's draw has it).
The mutated netlist of the check showed that mutant 99 sits in only one of
the two unrolled copies of the ``plan_capture`` loop, the one for a head that
does not shift, and the copy did the same. The probe hashed the top's
outputs and every lane port each cycle. Each mutant was compared with the
unmutated copy over the nine bench runs, and the top's five also over the
basic, edge, bad, clustered and dropped_first runs with LANE_ENABLE holding
only the mutated lane, so that every job of those cases ran there.

.. list-table:: Probe, runs that differed from the frozen RTL
   :header-rows: 1

   * - Mutant
     - Nine bench runs
     - Cases forced into the mutated lane
   * - lane 104
     - basic, edge, workload, clustered, dropped_first
     - not run (every lane carries it)
   * - top 6
     - none
     - none (lane 1)
   * - top 28
     - none
     - none (lane 5)
   * - top 99
     - basic, workload, resets
     - basic, edge, dropped_first (lane 4)
   * - top 105
     - basic
     - basic (lane 2)
   * - top 108
     - none
     - none (lane 5)

Every run passed on every mutant, so the three that differed only change
timing in these cases.

Caught by the new lane_jobs run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The run builds its own single-pair queries and sends each to one lane by
LANE_ENABLE, with no input gaps and no output stall, and reads TURNAROUND
after each job. Results, descriptors and records are checked as in every
run. It has two parts.

The word rate part ORs three A containers with the same dense bitmap in
lane 4: A with one value a word (16 beats), A with 16 values a word, and A
with 8 runs a word. The last two are cut to half at the first and last word,
so that every word lies across two beats. Each job loads for 256 cycles,
streams 256 words and drains a bitmap of 256 beats. The specification's rule
that the word stream takes one cycle a word when each operand word meets at
most 16 array values or 8 runs, whether or not they span two beats, then
makes the three turnarounds equal, whatever the pipeline fill is, because
the jobs differ only in how A's values lie in its beats. The bench allows 2
cycles between them. We take this as a sound reading of the rule: it needs
no fill figure, only that the phases run in series as the specification
says.

The gallop part runs an array AND and an array ANDNOT in which one side's
windows all lie below the other side's 16 values (4,096 multiples of 3
against 16 even values from 12,000), each once in lane 2 and once in lane 3.
Every lane is the same partition, the credit round trip brings each beat to
the collector a fixed number of edges after its credit whatever the row, and
TURNAROUND is the difference of two toggles that reach the top equally late.
The same job must then give the same TURNAROUND in every lane, which the
latency part of the workload run already relies on. The exception is an
empty result, whose release is taken straight from the forward register and
so depends on the row, which is why both jobs return values.

Mutant 104 (``soe_word_source.sv`` line 340, ``captured_plus_in_range``
stuck at 0 in ``source_a``) drops the read of the next beat when a beat is
captured with no read following it. The beat is read again a cycle later, so
the data is right and only A's word stream slows. It costs nothing where A
has one beat a word aligned to the words (a first try of the word rate part
had such a job, at 788 cycles with and without the mutant), but about half a
cycle a word where the words lie across two beats::

   BENCH FAIL cycle 4076: word rate: A with 16 values a word across two beats took TURNAROUND 914, 126 more than the fastest of the set
   BENCH FAIL cycle 4076: word rate: A with 8 runs a word across two beats took TURNAROUND 914, 126 more than the fastest of the set

Mutant 99 (``soe_word_source.sv`` line 346, ``pending_due`` stuck at 0 in
``plan_capture`` of ``u_lane_4``'s ``source_a``) keeps a read beat out of
the arrival register in every cycle in which the head does not move. The
beat is dropped and read again, so again only A's word stream slows. In the
workload run the lane turnaround rose from 1,057 to 1,202 cycles, over the
1,100 of the specification, but that figure is a goal of the sign-off
configuration, which the mutation check does not judge. The word rate part
fails::

   BENCH FAIL cycle 4340: word rate: A with 16 values a word across two beats took TURNAROUND 1042, 239 more than the fastest of the set
   BENCH FAIL cycle 4340: word rate: A with 8 runs a word across two beats took TURNAROUND 1042, 239 more than the fastest of the set

Mutant 105 (``soe_array_merge.sv`` line 476, ``gallop_start`` stuck at 0 as
the load condition of ``gallop_base_q`` in ``u_lane_2``'s merge) leaves the
gallop base at its power-up value. Every probe after the first then goes to
a fixed window (the base plus 8, 16, 32 and so on) rather than ahead of the
side's position, and the credit charged after the gallop is wrong. A probe
behind the position always lies below, so the side restarts behind where it
was. The windows walked again hold no value of the other side's window, so
the result stays right, and only time is lost. How much depends on the
power-up value, which Verilator sets from ``+verilator+rand+reset``:

.. list-table:: Gallop part on mutant 105, AND job in lane 2 (lane 3: 333)
   :header-rows: 1

   * - Power-up value
     - TURNAROUND in lane 2
   * - all ones (reset mode 1, as the mutation check runs)
     - 416
   * - random (reset mode 2)
     - 533
   * - zeros (reset mode 0)
     - no end: the side gallops back to the same window every time

With all ones::

   BENCH FAIL cycle 5033: gallop over A, AND: TURNAROUND 416 in lane 2 and 333 in lane 3
   BENCH FAIL cycle 6245: gallop over B, ANDNOT: TURNAROUND 416 in lane 2 and 333 in lane 3

and with zeros the run stops on no progress::

   BENCH FAIL cycle 34183: gallop over A, AND: no progress for 30001 cycles: A 12/12 descriptors 782/782 beats, B 12/12 descriptors 769/769 beats, results 3/4 descriptors 3/4 containers, records 3/4

Not caught, with the reason
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Mutant 6 (``soe_lane_ctrl.sv`` line 278, ``rst_n`` stuck at 1 as the reset
condition of ``a_load_address`` in ``u_lane_1``) lets the load address follow
its normal logic during reset. That logic clears it whenever the phase is not
LOAD, and the phase is reset at the first reset edge. At most one beat still
in the forward register can step it once in the first reset cycle, so the
address is 0 from the second reset edge on, long before the 40 ns (34
cycles) of rst_n's minimum low time end. In four-state simulation the phase
is unknown only until that first edge, like every register before reset.
No port differed in any run, nor with every job of the five cases in lane 1.
No test at the ports can see it.

Mutant 28 (``soe_sram_256x128.sv`` line 11, the chip enable of
``u_lane_5.buffer_b.high_half`` held on) adds no write, because B's write
strobe (``b_hit && own_load``) is itself a term of B's enable. It only makes
the macro read in cycles in which the lane leaves it idle. No unit uses the
read port in the cycle after such a read: the drain selects B only after its
own read, a word source captures only the reads it issued, a bitmap side
combines its word in the cycle that its own read returns it, and the merge
takes windows from its own reads (in probe mode it loads B's port every
cycle, but uses it only in steps that read B). No port differed in any run,
nor with every job in lane 5. This is the kind of change to a RAM's idle pins
that the check sets aside, but on the top it was left as a survivor.

Mutant 108 (``soe_word_source.sv`` line 185, ``!waiting`` stuck at 1 in
``consume`` of ``u_lane_5``'s ``source_b``) lets B's head be popped while B
waits for A to finish the word. A side finishes word w with a head that runs
past w, which cannot pop, or with no head left, except in one case: the next
beat was the container's last, and all of its fields lay in w and were taken
in w's step through the join. Only that beat can be popped early. It has
nothing past w, so in the next word the side is exhausted instead of
finishing on it, with the same fields, steps and counts. No port differed in
any run, nor with every job in lane 5. We found no input that shows it at
the ports.

.. list-table:: Top survivors
   :header-rows: 1

   * - Mutant
     - What it changes at the ports
     - Test that catches it
     - Seen failing
   * - 6
     - nothing (the address is cleared one edge into reset)
     - none
     - no
   * - 28
     - nothing (reads of an idle macro that no unit uses)
     - none
     - no
   * - 99
     - A's word stream in lane 4 slows where the head waits
     - lane_jobs run, word rate
     - yes
   * - 105
     - merges in lane 2 gallop to the wrong windows and lose time, or
       never end
     - lane_jobs run, gallop
     - yes
   * - 108
     - nothing (only a spent last beat is popped early)
     - none
     - no

Bench time and runs
~~~~~~~~~~~~~~~~~~~

The lane_jobs run adds about 8,000 cycles. Each run was timed in turn on one
core, from the top's sign-off build of the bench at the commit that added it,
with the machine loaded by other work, so that the nine older runs also took
longer than in the first part:

.. list-table::
   :header-rows: 1

   * - Measure
     - Before
     - After
   * - the runs in turn on one core
     - 79.7 s (nine runs)
     - 81.9 s (lane_jobs 2.3 s)
   * - signoff bench note, top, runs added up
     - not measured here
     - 113 s
   * - signoff bench note, lane, runs added up
     - not measured here
     - 86 s

Every figure is still over the 40 seconds that the bench is meant to take.

Both levels' benches were run with ``--only lock,design,bench`` and pass.
The lock check had nothing to compare in the working copy used, so it was
not applicable there::

   soe_top:  PASS  design  14 of 14 items passed, 12 s
             PASS  bench   14 of 14 items passed, 266 s
   soe_lane: PASS  design  14 of 14 items passed, 12 s
             PASS  bench   13 of 13 items passed, 256 s

What was not run: the mutation check itself, so the draws' new counts are
not measured, and gatesim, coverage and the unit tests, since only the bench
changed. The caught mutants were seen failing on the hand-made copy, not on
the check's mutated netlists. Mutants 6, 28 and 108 rest on the reasoning
above and on the probe runs, not on a proof. The workload's turnaround goal
of 1,100 cycles is judged by the sign-off configuration and not by the bench,
so a mutant that only slows the workload's largest job is still invisible to
the mutation check.

Mutation check after the merge
------------------------------

The mutation check then ran in CI on a clean checkout of 674b0a7, the merge
of the lane_jobs run. Lane 104 and the top's 99 and 105 are no longer among
the survivors, so the three are caught by the check's own mutated netlists
too. The survivors are lane 5, 8, 27, 97 and 103, and the top's 6, 28 and
108, each with the reason given above.

.. list-table::
   :header-rows: 1

   * - Draw
     - make signoff at b20af43
     - CI at 674b0a7
   * - lane, all
     - 90.0%
     - 90.0%
   * - lane, control
     - 85.0%
     - 90.0%
   * - top, all
     - 93.3%
     - 93.3%
   * - top, control
     - 85.0%
     - 95.0%

The same CI run measured coverage at 100.0% of lines and 99.6% of branches
at both levels, and its bench notes gave 81 s (lane) and 77 s (top) of bench
runs added up.

Third part: survivors after the new lane schedule
-------------------------------------------------

The lane's schedule changed after the second part (the drain follows the
converter, the word stream skips empty words, and A and B each have a
holding register; RTL last changed in abdaca3). We ran the mutation check
again on 7f9f569 at both levels, with ``--only lock,design,bench,mutants``
and ``-j 4``. The lock, design and bench checks passed at both levels::

   soe_lane: PASS  mutants  2 of 2 items passed, 629 s
             all pass 90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 1 set aside)
             control pass 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
   soe_top:  PASS  mutants  2 of 2 items passed, 823 s
             all pass 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
             control pass 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

The lane's draw left the five survivors of the first part (5, 8, 27, 97
and 103, with 27 now on line 403) and one new one, 106. The top's draw left
3 and 28. The top's check noted that it did not try its survivors for
differences that no output uses, because the design is too large.

.. list-table:: Survivors at 7f9f569
   :header-rows: 1

   * - Level, mutant
     - Place and change
     - What it changes at the ports
     - Outcome
   * - lane 5
     - ``soe_convert_pack.sv`` line 75, open-run test stuck at 1 in
       slot 0
     - none found (the held start is written more often)
     - open: no answer from the equivalence check or pdr
   * - lane 8
     - ``soe_array_merge.sv`` line 450, ``gallop_more_q`` held at 1 while
       galloping
     - none found (reads of the final window after the capped probe)
     - open: no answer from the equivalence check or pdr
   * - lane 27
     - ``soe_type_convert.sv`` line 403, ``pack_valid`` set by reset and
       start
     - nothing at the lane's ports; at the converter's, a packer step of
       the units still owed by the previous job
     - caught by the converter's unit test (over-count cases)
   * - lane 97
     - ``soe_type_convert.sv`` line 200, reset of ``count_addr`` lost
     - nothing
     - proved equal (induction step)
   * - lane 103
     - ``soe_type_convert.sv`` line 85, ``rd_en`` stuck at 1
     - nothing at the lane's ports; at the converter's, reads of R while
       idle
     - caught by the converter's unit test (idle activity)
   * - lane 106
     - ``soe_lane_ctrl.sv`` line 791, ``b_hit`` stuck at 1 in
       ``b_hit && own_load`` of ``b_write``
     - nothing (B's write pin rises while B is disabled)
     - proved equal (pdr, with B's write taken with its enable)
   * - top 3
     - ``soe_lane_ctrl.sv`` line 792, bit 7 of
       ``hold_b_address & {8{hold_write_b}}`` stuck at 0, in ``u_lane_4``
     - nothing (that bit is 0 whenever the term is selected)
     - proved equal (equivalence check)
   * - top 28
     - ``soe_sram_256x128.sv`` line 11, chip enable of
       ``u_lane_5.buffer_b.high_half`` stuck at 1
     - none found (reads of an idle macro that no unit uses)
     - open: no proof tried

Caught by unit tests
~~~~~~~~~~~~~~~~~~~~

Neither of these can be seen at the lane's ports, so the mutation check,
which runs only the bench, still counts both as survivors.

Mutant 103 opens R for the converter in every cycle. The lane control masks
the converter's read enable outside the conversion, and inside it the early
read of word 0 carries the right data, so the lane's ports do not change.
The converter's unit test already fails on it, because its R model counts
reads, writes and done pulses outside a job. 47 of its 108 cases fail::

   FAIL value_zero: 3 reads, writes or done pulses while idle

Mutant 27 gives the packer a step in the cycle after start, of ``take``
units, which is ``remaining[4:0]`` when that many values are still owed, or
else the stale ``pull_count``. In the lane every conversion is asked for the
values or runs that the bitmap unit counted in the same R words, so nothing
is owed at the next start and the step has zero units. The converter itself
does not rely on that: a job asked for more than its bitmap holds ends at
word 255. The unit test now runs each case of ``over_count.txt`` after such
a job, asked for 5 more, and after every idle gap from 0 to 63 cycles, since
the stale step window wraps within 64 cycles. The unmutated converter passes
all 384 cases. The mutant fails 3, where the gap lets the stale window give
a ``pull_count`` of 5 or more::

   FAIL over_count_random_gap27: beat 0 slot 0 holds 65288, expected 13
   FAIL over_count_runs_gap60: beats 136, writes 136, expected 135, address errors 0

Proved equal
~~~~~~~~~~~~

Each proof compares the mutated module with the unmutated one at its ports,
using ``bash tools/mutant_equivalence.sh NAME`` (the Tools document, Notes,
gives the engines). Both sides are written from the RTL by synthesis's reference
writer, and the mutant is applied to a copy outside the repository. Each
engine also has a bad entry, a change that the ports do show, which it must
report as a difference, and each did.

Top mutant 3 drops bit 7 of ``hold_b_address`` from B's address while the
holding register writes. That register is loaded from ``convert_address``,
whose bit 7 is 0, in the cycle before every holding write. The equivalence
check proved the mutated lane control equal, from a reset, in about a
minute. Its bad entry drops bit 0 instead, and the check found B's address
bit 0 differing 18 cycles into a run.

Lane mutant 106 raises B's write strobe in every IDLE and LOAD cycle, while
B's enable, which has its own copy of ``b_hit && own_load``, stays as it
was. Every other term of the enable that could be high then belongs to the
merge, the stream, the converter or the drain, none of which owns B in
those phases. The fakeram model, like the macro, writes only while enabled,
so the lane control is compared through the wrapper
``soe_lane_ctrl_b_pins``, which shows the strobe ANDed with the enable. The
equivalence check gave no answer within 15 minutes (a difference under a
pairing that names do not give), and ABC's pdr proved it in two minutes,
from every register at 0 and with every input free in every cycle.

Lane mutant 97 leaves ``count_addr`` unreset. Start writes it before any
stage reads it, so the two sides differ only in that register and only
between a reset and the next start, while the converter is idle. The
equivalence check (15 minutes) and pdr (86 minutes, stopped) gave no
answer. An induction step proved it in 20 seconds: with every other
register pair equal, and ``count_addr`` equal or ``busy``, ``head_valid``,
``spare_valid``, ``count_valid`` and ``step_valid`` of the unmutated side all
0, one step keeps the outputs, every pair and that condition, which holds at
the start of zeros. The bad entry, which loads ``8'hfe`` at reset and start,
fails the step.

We found one fault in our own first proofs. Yosys's miter option that
passes over the golden's x made the two-valued proof read every 0 as an x,
so the outputs were never compared, and a first pdr run of 106 passed for
that reason. The bad entry of 106 did not fail either, which is how it was
found. The option was dropped, and 106 and its bad entry were run again
without it. The other proofs never used it.

Open
~~~~

Mutants 5 and 8 each change a register that the unmutated design does not
read in the states where the two differ: the held start of a run, which is
rewritten before the next carried run reads it, and the extra read enables
of a gallop that has already failed. The merge is compared through
``soe_array_merge_reads``, which answers a read with a free word, and a
cycle without a read with another free word. The equivalence check gave no
answer within 15 minutes for either, and ABC's pdr none in about 90
minutes each, when we stopped it. The induction step would need a condition
for each that no register of the unmutated side gives as simply as for 97,
and we did not write one. Both stay open, with the reasons of the first
part.

Mutant 28 at the top changes only the reads of an idle macro, the kind of
mutant that the lane's own draw sets aside by rule. A proof would have to
take the whole lane, with B's read data free after each idle cycle, since
the merge, the bitmap unit and the drain all read B. We did not try one, so
it stays open with the reason of the second part.

Bench and mutation check
~~~~~~~~~~~~~~~~~~~~~~~~

No bench file changed, since no survivor shows at the lane's ports. The
unit test and the proofs sit outside what the mutation check runs. We ran
the check again at both levels on 5c0802a, with the unit test and the
proof script in, and it drew and left the same survivors (lane 600 s, top
759 s for the mutants):

.. list-table::
   :header-rows: 1

   * - Draw
     - Before (7f9f569)
     - After (5c0802a)
   * - lane, all
     - 90.0% (27 of 30)
     - 90.0% (27 of 30)
   * - lane, control
     - 85.0% (17 of 20)
     - 85.0% (17 of 20)
   * - top, all
     - 93.3% (28 of 30)
     - 93.3% (28 of 30)
   * - top, control
     - 100.0% (20 of 20)
     - 100.0% (20 of 20)

Of the eight survivors, two are caught by the converter's unit test, three
are proved equal, and three stay open (lane 5 and 8, top 28).

What was not run
~~~~~~~~~~~~~~~~

The other unit tests, coverage and gatesim were not run, since only the
converter's unit test changed. The unit test was run on copies with the
mutant applied by hand, not on the check's mutated netlists. The proofs
cover each mutant in one module, not in the lane or the top, and take B's
write pin and the merge's read data as the wrappers describe them.
