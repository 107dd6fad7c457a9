Mutant tests
============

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
