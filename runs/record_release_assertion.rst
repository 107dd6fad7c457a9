Record release assertion
========================

The collector's assertion record_release_in_step, added with the mend of
records held behind an untaken record (a9c67be), failed on legal traffic
while every record came out right. It asked that an unreleased record in
the record FIFO's peek have a result distance of zero or less. That holds
for a record that becomes the peek as it is stored, but not for one that
moves up behind a record loaded in the cycle it fell due. In that cycle a
later query's result may leave, so the record arrives with a distance of
one. It is due and leaves correctly, but the assertion fired.

The sequence that shows it is a one-result query, an empty query and a
third one-result query, with res_ready held low for 600 cycles so that both
results wait in the collector. Records 1 and 2 carry the same result count.
Record 1 is loaded into the head once the first result has left, and record
2 moves up in the next cycle, after the second result has left too.

Mend
----

The assertion now states what the release needs (b8ffb72):

.. list-table::
   :header-rows: 1

   * - Assertion
     - Holds
   * - record_release_window
     - an unreleased record in the peek is at most one past zero on the
       nearer of its result and descriptor distances
   * - counts_apart
     - descs_sent and results_sent are at most SEQUENCE_LIMIT - 1 (14)
       apart either way, so the farther distance stays below 16 and can't
       wrap

A record reaches the peek either as it is stored, when neither count has
passed it, or behind one that was loaded as it fell due, when each count
has moved at most one further. The release flip-flop is set in the
record's first cycle due, so the window above is never left. lead_range
was checked the same way, against each way desc_lead moves (a descriptor
loaded into the head, a first beat loaded into the data head), and stands:
a first beat waits in the head with the lead at -1 and res_valid low, so
no second one can be loaded, and every descriptor ahead of its first beat
has that beat in the data FIFO's storage, which holds DATA_DEPTH entries.
No other assertion came with the mends of the stream and reset faults.

Tests
-----

The new unit test record_release (``make unit``) runs the sequence with
assertions on, with one to three results in the first query, ANDNOT in the
third, and nine rounds back to back. It checks every descriptor, beat and
record by value. On the RTL before the mend every run stopped at the
assertion::

   [839076] %Error: soe_collector.sv:586: Assertion failed in tb_record_release.dut.u_collector.record_release_in_step: 'assert' failed.
   FAIL first_1: no verdict

After the mend all six runs pass, and ``make unit`` passes with its nine
tests. The checks of values were seen to fail on a copy of the testbench
that expected tag 4 for the first record.

Each new assertion was seen to fail once on a bad design, in a copy of the
RTL under the record_hold test (cmp_ready low while results go on):

.. list-table::
   :header-rows: 1

   * - Bad design
     - Assertion that fired
   * - the release flip-flop never set
     - record_release_window, in each of the six runs
   * - results_sent held until descs_sent reaches 16
     - counts_apart, in each of the six runs

The top smoke test with the stand-in lanes passed 150 runs with assertions
on (seeds 1 to 30 at 20, 40, 60, 80 and 95% ready and valid).

Netlists and sign-off
---------------------

The change is to assertions alone. The top's synthesis on b8ffb72 gave a
netlist equal byte for byte to that of 9b14cb2, and the lane's RTL is
unchanged, so the layouts of 9b14cb2 stand. Sign-off's checks that
simulate the RTL ran on a clean clone of b8ffb72 with the build folder of
make signoff on 9b14cb2 (``signoff run signoff/LEVEL.toml --only
lock,design,bench,coverage,mutants,rtl``). The rtl check compares the
final netlist of 9b14cb2 with this RTL, by proof and over random cycles
where the proof is incomplete. The lane's bench holds the top's RTL around
the lane, so the lane levels ran too, and their gate-level simulation
(``--only gatesim``) as well, since it runs the lane's netlists inside that
RTL.

.. list-table::
   :header-rows: 1

   * - Check
     - soe_lane
     - soe_lane_eco
     - soe_top
     - soe_top_eco
   * - rtl (final netlist of 9b14cb2 against this RTL)
     - pass
     - pass
     - pass
     - pass
   * - gatesim (synthesized and final netlists)
     - pass, 16 of 16
     - pass, 16 of 16
     - not run (unchanged netlists, and no RTL in the top's bench)
     - not run (as soe_top)
   * - bench, worst turnaround
     - pass, 1,547 cycles
     - pass, 1,547 cycles
     - pass, 1,547 cycles
     - pass, 1,547 cycles
   * - bench run time
     - 75 s
     - 75 s
     - 76 s
     - 78 s
   * - coverage, lines and branches
     - 100.0%, 99.7%
     - 100.0%, 99.7%
     - 99.9%, 99.7%
     - 99.9%, 99.7%
   * - mutants, all and control
     - 90.0%, 90.0% (survivors 8, 27, 32, 103, 106)
     - 90.0%, 90.0% (survivors 8, 27, 32, 103, 106)
     - 90.0%, 95.0% (survivors 3, 18, 28, 108)
     - 90.0%, 95.0% (survivors 3, 18, 28, 108)

Each run ended in SIGNOFF PARTIAL with its six checks passed, for example::

   PASS  rtl          6 of 6 items passed, 143 s
   PASS  bench        12 of 12 items passed, 402 s
   PASS  coverage     3 of 3 items passed, 473 s
   PASS  mutants      2 of 2 items passed, 1169 s
   SIGNOFF PARTIAL soe_top (not signed off): 6 passed; not run: gatesim, size, equiv, ...

The four partial runs went two at a time beside each other, which slowed
the bench's runs (55 to 66 s in make signoff on 9b14cb2). Every other
figure and every survivor is that of make signoff on 9b14cb2. The checks
that read the layout were not run again, since the layouts are those of
9b14cb2.
