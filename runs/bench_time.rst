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

Fix
---

The array expander's select is now taken a 16-bit segment at a time
(cf89b31). The function is unchanged, and a SAT miter of the old and new
module in Yosys found no input on which they differ::

   SAT proof finished - no model found: SUCCESS!

A cycle now costs about 0.63 million instructions, 2.4 times fewer, but the
seconds fell by only 23%. The rest is spread over the lanes' 19 MB of
compiled code, with no function above 1% of the profile. By module, the word
sources take 23% of the instructions, the sum trees 11%, the converter's
even and odd marks 12% together, and the two bitmap expanders 10%.

.. list-table:: Processor seconds of each run, old and new bench built from the same options and run side by side, three each, on cores of their own (load average 5 to 6.5)
   :header-rows: 1

   * - Run
     - Cycles
     - e7a49a7
     - cf89b31
   * - basic
     - 31,251
     - 12.4
     - 9.9
   * - edge
     - 12,722
     - 5.2
     - 4.1
   * - bad
     - 17,454
     - 7.6
     - 5.4
   * - workload
     - 69,091
     - 28.0
     - 22.0
   * - turnaround
     - 26,472
     - 10.5
     - 8.4
   * - registers
     - 19,074
     - 7.9
     - 5.8
   * - resets
     - 11,038
     - 4.1
     - 3.2
   * - reset_phases
     - 15,090
     - 6.0
     - 4.3
   * - all
     - 202,192
     - 81.6
     - 63.0

The cf89b31 column was built before the commit's comment was reworded. The
cycle counts and every FIGURE line are the same on both commits. The bench
check itself gave the figures below. The top's ``--only bench`` run on
cf89b31 took 65 s (load average 4 to 7), against 95 s in the whole sign-off
run on ee10985 on a loaded machine.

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

What is still open
------------------

The bench is still over 40 s, by about 23 s in the side-by-side measurement
above and 22 s in the bench check. At about 0.31 ms a cycle, 40 s allows
some 130,000 cycles, and the workload's stretches alone need 61,440.
Further gains must come from the cost of a cycle in the lanes' RTL, since
the cases, the run settings and the simulator's options are not the bench's
to change.

Not checked: a whole sign-off run. The mutation check draws from each
expression's text, so the expander's part of the draw may have moved, and
it was not rerun, nor were coverage and gatesim. The rtl check was not run
against the existing final netlist, and the module proof stands in for it.
On cf89b31 the bitmap unit test (342 cases), the design check and both
four-state reset checks (``make xreset``) pass.
