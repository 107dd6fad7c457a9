Lane mutant survivors
=====================

The lane's mutation check drew seven mutants that every bench run passed. We
read the RTL around each of them, worked out what it changes at the lane's
ports, and either gave the bench a case that fails on it or wrote down why no
test can see it. The RTL was not touched.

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

Mutant 104 (``soe_word_source.sv`` line 340, ``captured_plus_in_range`` stuck
at 0 in ``source_a``) drops the read of the next beat when a beat is captured
with no read following it. The beat is read again a cycle later, so the data
is right and only A's word stream slows. TURNAROUND rose from 1,337 to 1,338
cycles in the clustered run and from 1,378 to 1,379 in dropped_first, and the
basic run and the new query 0x17 (at most 8 runs a word) also ended later.
The specification says the word stream takes one cycle a word when each
operand word meets at most 16 array values or 8 runs, so the mutant breaks a
stated rule, but the bench has no check of the word stream's cycle count and
no exact budget for the fill around it. This survivor stays open.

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
     - none yet
     - no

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
