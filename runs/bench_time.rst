Bench time
==========

The bench check adds up the processor seconds of the bench's eight runs and
asks for 40 s in all, since gatesim and the mutation check repeat the runs
many times. On e7a49a7 the runs took 202,192 cycles and 88 s in the lane's
``--only bench`` run, at a load average near 1 with six runs side by side.
Building the bench takes another three minutes or so, which the figure does
not count.

Where the time goes
-------------------

Nearly all of it is the design's evaluation at the rising edge of clk. A
profile of a short run (power-on reset and the reset-value reads, 779
cycles) counted 1.53 million instructions a cycle. The six lanes' code at
the rising edge took 95% of them, the falling edges and the reg_clk edges
about 2%, and the testbench's own code under 1%. One statement took 57%:
the select loop of the array expander, 256 bits by 16 slots, in both
expanders of every lane. A cycle costs the same whether the engine is busy
or idle, so the seconds follow the cycle count.

We looked for idle cycles with phase markers in a copy of the testbench:

* Power-on reset and its 14 register transfers take 760 cycles in every
  run. A transfer takes about 51 cycles, which the four-phase handshake
  and its synchronizers set (five reg_clk edges each way).
* Each replay's counter and status reads take about 360 cycles, and
  ``finish_run`` 20.
* Traffic takes the rest. The workload's four stretches take 62,400 of its
  69,091 cycles. The pair interval needs pairs 12 to N with N at least 60
  (specification, section Throughput and latency), the case holds exactly
  60 pairs a stretch, and a pair takes 256 cycles, so the stretches need
  61,440 cycles at least. The stall runs go at the pace of their input gaps
  (25%) and result stalls (30%).

Every other wait ends on an event, except 16 cycles after each drain and 20
before the verdict, which leave time for a stray result to show, and the
paced gaps of the turnaround run, which keep its TURNAROUND readings exact.
The 1,500-cycle wait of the latency part is for a single job with no result,
which the lanes case does not hold. So the testbench has no idle time worth
cutting, and we left it as it was.

Running the runs one at a time does not help either. The check sums
processor time, not wall time, and the eight runs took 83.4 s one after
another against 88 s six at a time.

Fixes
-----

Both fixes rewrite a loop over single bits so that it works on whole rows.
The logic is unchanged, and a SAT check of each old module against the new
one in Yosys found no input on which they differ::

   SAT proof finished - no model found: SUCCESS!

* The array expander's select is taken a 16-bit segment at a time
  (cf89b31). A cycle then cost about 0.63 million instructions.
* Each level of the prefix adder's carry tree merges whole rows (1480acb),
  proved at every width that the lane uses (7, 8, 9, 16 and 17 bits). The
  sum trees and the word sources use it. A cycle then cost about 0.46
  million instructions.

Instructions fell 3.3 times, but the seconds only 1.5 times. The rest of
the cost is spread over the lanes' 19 MB of compiled code, with no function
above 1% of the profile and no module above about 10% (the converter's even
marks, then each bitmap expander), so we stopped there.

.. list-table:: Processor seconds of each run. The three builds use the bench check's options and ran at once, two runs at a time each on two cores of their own (load average about 5)
   :header-rows: 1

   * - Run
     - Cycles
     - e7a49a7
     - cf89b31
     - 1480acb
   * - basic
     - 31,251
     - 12.2
     - 10.0
     - 8.6
   * - edge
     - 12,722
     - 6.0
     - 3.9
     - 3.4
   * - bad
     - 17,454
     - 6.6
     - 5.3
     - 4.6
   * - workload
     - 69,091
     - 26.4
     - 19.9
     - 18.7
   * - turnaround
     - 26,472
     - 10.2
     - 7.7
     - 7.7
   * - registers
     - 19,074
     - 8.5
     - 5.8
     - 4.8
   * - resets
     - 11,038
     - 4.0
     - 2.9
     - 2.7
   * - reset_phases
     - 15,090
     - 6.0
     - 4.5
     - 4.0
   * - all
     - 202,192
     - 80.0
     - 60.0
     - 54.4

The cycle counts and every FIGURE line are the same on all three commits.
The cf89b31 build was made before its comment was reworded. The bench check
itself gave:

.. list-table:: The lane's ``--only bench`` runs, six jobs
   :header-rows: 1

   * - Commit
     - Load average
     - Runs added up
   * - e7a49a7
     - about 1
     - 88 s
   * - cf89b31
     - 6.5 to 9.6
     - 62 s
   * - 1480acb
     - 4.5 to 6, with a unit test building beside it
     - 56 s

The top's ``--only bench`` run on 1480acb, four jobs at a load average of 3
to 5, took 60 s, against 95 s in the whole sign-off run on ee10985 on a
loaded machine.

What is still open
------------------

The bench is still over 40 s, by about 14 s in the side-by-side measurement
above and 16 s in the bench check. At about 0.27 ms a cycle, 40 s allows
some 150,000 cycles, and the workload's stretches alone need 61,440.
Further gains must come from the cost of a cycle in the lanes' RTL, since
the cases, the run settings and the simulator's options are not the bench's
to change, and each remaining module holds only a small share.

Not checked: a whole sign-off run. The mutation check draws from each
expression's text, so its draw may have moved in the two modules, and it
was not rerun, nor were coverage and gatesim. The rtl check was not run
against the existing final netlists, and the module proofs stand in for it.
On 1480acb the bitmap unit test (342 cases), the lane unit test (47 and 120
jobs), the design check and both four-state reset checks (``make xreset``)
pass.
