Result stream, passed runs, reg_ack and the die's aspect
=========================================================

Four faults were found in the design of 0326f77 (release 1.0's RTL and
layouts). We mended each, looked for other faults of the same kinds, and
laid out both levels and the ECO revision again. This record gives the
causes, the tests, the layout runs and the sign-off of the result.

Faults and mends
----------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Mend
   * - The result stream drops res_valid and hangs once about nine
       descriptors are taken ahead of their beats
     - soe_collector's desc_lead, the descriptors offered less the first
       beats loaded into the data head, was 4 bits signed, but can reach
       DATA_DEPTH (9); it wrapped to -8
     - 5 bits with an assertion on its range (39381e0)
   * - A passed run that reaches past 65,535 is returned uncut
     - a pass drains the buffer as stored, and the cut was applied to the
       cardinality only
     - run lists are written to the buffers cut at 65,535 (c5d12bd), with
       the runs to cut flagged in the forward register (f18fa88)
   * - reg_ack rises during a core reset that falls in phase 1
     - reg_ack joined the acknowledge and the core's reset state after two
       separate two-flop synchronizers, so an acknowledge raised just
       before rst_n fell reached it first
     - the core reset also clears reg_ack at once through a reset
       synchronizer in reg_clk (36896a1)
   * - The die is 1.306 tall to 1 wide
     - the lane was sized for a model of the top that left out the 2.7 um
       tie strip
     - the lane works out the top's die as the top builds it and takes
       the width nearest 1.3; the floorplan check holds the ratio to
       within 0.004 (00a83c6)

A search of the RTL for other faults of these kinds found three more, all
mended:

.. list-table::
   :header-rows: 1

   * - Fault
     - Mend
   * - A completion record waiting in storage behind one that the consumer
       has not taken was held again once the later query's results had run
       16 or more past it (5-bit distances), and never came out
     - the release is kept in a flip-flop from the cycle the distances
       reach zero (a9c67be)
   * - Descriptor ages were differences of 10-bit time stamps, which wrap
       after 1,024 cycles of a stalled result stream, so DESC_LATENCY read
       74 or 127 instead of 255
     - saturating age counters that move with the FIFO entries (8e7bf72)
   * - Overlapping runs in a passed run list gave a cardinality above
       65,536, or 0, which dropped the key
     - the run-length sums are held at 65,536 (99bb70a)

The other counts, pointers and levels of both levels were compared, by
reasoning, with the bounds that their credits and FIFO depths allow, and
the other joins of separately synchronized signals (request_live, the
reg_rdata load) with the interface's reset table, and no further fault was
found. The collector's
draining_query is safe with no spare: one more entry of TOKEN_DEPTH or of
the dispatcher's close FIFO would alias it.

Tests
-----

Each fault has a test in ``make unit`` that fails on the RTL before its
mend and passes after it:

.. list-table::
   :header-rows: 1

   * - Test
     - Before the mend
   * - top smoke test: 30 passes with res_ready held low 400 cycles, and
       90 passes taken one transfer in 7 and in 14 cycles
     - res_valid fell without a transfer; 10 of 30 and 73 of 90 results
       (0326f77)
   * - lane unit test, list lane_unit_cut: passes from A and B with a run
       past 65,535 in beat 0 or 2
     - run 1 came back as 0xEA60FDE8, not 0x0217FDE8 (0326f77)
   * - top smoke test: a 40 ns core reset swept over a SCRATCH write and
       read in 500 ps steps
     - reg_ack rose during the reset at 20 of 111 positions a transfer,
       all in the last two reg_clk cycles before the acknowledge (0326f77)
   * - record_hold: queries of 1, 1 and N containers, cmp_ready low until
       all results are taken
     - 1 of 3 records for N of 16 to 31 (00a83c6)
   * - desc_latency: 16 passes with the result port stalled 300 to 1,200
       cycles
     - 74 and 127 after 1,100 and 1,200 cycles (00a83c6)
   * - run_overlap: (0, 65535) with (0, 100), and (0, 65535) twice
     - cardinality 65,637, and the second key dropped (00a83c6)

On 09ad407 every unit test passes. For the aspect, the new floorplan check
was run on the top of 0326f77, built again from a clean checkout::

   FAIL die 447.930 x 585.090 um, 1.3062 tall to 1 wide, planned 1.3 within 0.004

Layout runs
-----------

The cut first sat on the buffers' write side as a compare of each run's
length with 65,535 - s. It mapped to a ripple chain of about 14 gates
between the forward register and the SRAM data pins, in front of the pins'
hold buffers, and became the lane's worst path (+37.1 ps at the flow's final
report, build of 00a83c6). Written as a prefix tree in the same place, it
added about 800 cells to the pin channels between the SRAM pairs: global
route failed with congestion (GRT-0116) and 14% more wire than release 1.0
(1,666,542 against 1,458,094 um), a run that was not committed. The flag
now comes from the forward input, a cycle ahead, and the write side only
selects. The flow's final figures of the builds of 8e7bf72, the RTL of the
sign-off below:

.. list-table::
   :header-rows: 1

   * - Figure
     - soe_lane
     - soe_top
   * - setup, hold (flow, slow and fast corners)
     - +24.8, +18.8 ps
     - +12.4, +11.9 ps
   * - worst setup path
     - fwd_in_b_data to chain.b_over (input budget, 3 hold buffers)
     - res_ready to u_collector.desc_lead
   * - global route overflow
     - 13,043 tracks, 1 gcell edge short
     - 731 tracks
   * - router violations
     - 0
     - 0
   * - synthesized cells
     - 85,714
     - 20,333
   * - die
     - 217.728 x 171.990 um
     - 449.658 x 585.090 um (1.3012)

The lane's wire stays about 12% above release 1.0's at the same
utilization (1,640,428 um), with its placement's worst paths in the
converter, which did not change. We did not find the cause.

Sign-off of the checks that the mends touch ran on these layouts before
the whole runs below (``--only``): the top's crossings (10 of 10, with the
new reset crossing listed), structure and slack (48 of 48), and the lane's
structure and crossings.

Pair interval and turnaround on the worst pairs
-----------------------------------------------

The top's smoke test with the lane RTL ran 60 pairs of the turnaround
review's array ANDNOT run data (case interval_worst) at f19e6eb::

   LANE=real tests/unit/top/run.sh +workload=interval_worst
     stretch 0: 259.17 cycles a pair at the result port
     operand A: 259.23 cycles a container
   FAIL: operand streams slower than one beat a cycle
   workload: bitmap OR bitmap 0.00 cycles a pair, DESC_LATENCY 255, TURNAROUND 1549

The run fails its input-rate check on these data, as the miss implies, and
the pair interval and the TURNAROUND reading (1,549 cycles) stand in the
pending list. The lane unit test reads 1,547 cycles on the pair with one
run fewer (review_andnot_array_uneven) and 1,545 on its neighbour.

ECO revision
------------

On the new lane the ECO stage left 45 pins over the revision's 100 ps
transition limit by the flow's extraction, and sign-off's electrical check
of the lane's revision failed on 26 at the slow corner (``--only
electrical``). The stage's repair loop had used its three rounds and
reported that more would go further. With 6 rounds 2 pins stayed over, and
with 10 none (9b14cb2), and the electrical check passed (13 of 13 items).
The top's revision came out the same with 3 rounds and with 10.

.. list-table::
   :header-rows: 1

   * - Repair rounds
     - pins over 100 ps (flow)
     - cells added, resized
   * - 3
     - 45
     - 788, 845
   * - 6
     - 2
     - 824, 845
   * - 10
     - 0
     - 829, 847

Mutation survivors
------------------

The changed RTL gave the mutation checks a new draw. Their shares pass
(lane 90.0% and 90.0%, top 90.0% and 95.0%). The lane's 8, 27, 103 and 106
and the top's 3, 18, 28 and 108 are the sites that survived on the earlier
RTL (mutant survivors record), and were not tried again here. The lane's
32 is new: with the word source's clamp of a side's beats to 256 removed, a
count above 4,096 values or 2,048 runs gives start_round mod 512. The clamp
is read only when the word stream starts, and a job whose count is out of
range is flagged bad by the ingress and goes from load straight to
publish, so the stream never starts for it. A lane unit test of six such
pairs, each followed by a normal job, gave the same lane ports cycle for
cycle with and without the mutant (a scratch copy of the testbench, not
kept). Only a count out of range without the error flag, which the top
never sends, tells them apart, and there the unmutated lane's result is
not defined either. No test was added.
