Sign-off from a clean checkout
==============================

After the stream, run and reset mends (9b14cb2)
-----------------------------------------------

``make signoff THREADS=12 CPUS=0-14 ROUTE_THREADS=12 ROUTE_CPUS=0-14
SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record`` ran on a clean clone of 658dc0d
with an empty build folder and the locked limits beside the clone. The
build took about 14 minutes. A sign-off run of the lane's ECO revision on
its own (``--only electrical``) then failed on 26 pins over the revision's
100 ps transition limit, so the ECO stage's repair loop was given 10 rounds
(9b14cb2, a change to the ECO stage alone). While the lane's base run went
on, the clone took 9b14cb2 and ``make eco`` built both ECO levels again,
before their sign-off runs began. The base layouts of both commits are the
same byte for byte, so every figure below is of 9b14cb2. The runs wrote the
record (``runs/signoff.csv``). The verdict lines:

.. code-block:: text

   soe_lane: SIGNOFF OPEN soe_lane (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
   soe_top: SIGNOFF OPEN soe_top (not signed off): 27 passed; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record
   soe_lane_eco: SIGNOFF OPEN soe_lane_eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
   soe_top_eco: SIGNOFF OPEN soe_top_eco (not signed off): 28 passed; open: levels, goals; not applicable: antenna, rebuilt, faults, record
   flat timing: PASS
   soe_lane floorplan: PASS
   soe_lane targets: PASS
   soe_lane clocks: PASS
   soe_lane scan flush: PASS
   soe_top floorplan: PASS
   soe_top targets: PASS
   soe_top clocks: FAIL, see build/signoff_logs/soe_top clocks.log
   soe_top scan flush: PASS
   reset from unknown: PASS
   ECO flat timing: PASS
   soe_lane ECO targets: PASS
   soe_lane ECO clocks: PASS
   soe_lane ECO scan flush: PASS
   soe_top ECO targets: PASS
   soe_top ECO clocks: FAIL, see build/signoff_logs/soe_top ECO clocks.log

The target fails, since it asks for SIGNOFF PASS at every level. The
top's clock check fails: its clk tree reaches the lanes' registers in 606.4 ps with a spread of 113.9 ps, against 600 ps and 100 ps (538.5 and 94.3 ps on 9146729), and the lane's own insertion rose from 298 to 329 ps. It stands in the pending list as the project's own open item. The top ECO revision's clock check ended after the first version of this record was written, and fails with the same figures, since the ECO stage keeps the clock tree:

.. code-block:: text

   FAIL clk insertion 606.4 ps, target at most 600 ps
   FAIL clk spread 113.9 ps, target at most 100 ps
   ok   reg_clk insertion 78.0 ps, target at most 350 ps
   ok   reg_clk spread 13.5 ps, target at most 100 ps

The top ECO revision's scan flush, the last check, had not ended when the
run was stopped, and its log was empty. It was run again in the same clone
(at 9b14cb2) on the same build folder, with the arguments that make
signoff-checks gives it::

   make scan-flush LEVEL=soe_top CPUS=0-7 THREADS=8 CHECK_DIR=build/checks/eco \
     FLUSH_NETLIST=build/soe_top_eco/6_final_logic.v FLUSH_LANE_NETLIST=build/soe_lane_eco/6_final_logic.v

and passed in 17 minutes::

   chain 31:    79 flip-flops,    79 inversions
   scan flush soe_top: pass, 32 chains over 5736 shifts

Every other own check passed.

Every level is open only on the goals of the pending list and, at the top,
on the lane's verdict. The bench's largest turnaround is 1,547 cycles at
every level (the array ANDNOT run pair with one run fewer, now in the
worst-case run).

.. list-table::
   :header-rows: 1

   * -
     - soe_lane
     - soe_top
     - soe_lane_eco
     - soe_top_eco
   * - setup and hold slack, ps
     - +25.1, +18.7
     - +13.2, +11.8
     - +29.3, +8.7
     - +18.8, +6.8
   * - synthesized cells
     - 85,708
     - 20,327
     - 85,708
     - 20,327
   * - power, mW
     - 52.7
     - 328.4
     - 52.7
     - 328.6
   * - bench_worst_turnaround_cycles
     - 1,547
     - 1,547
     - 1,547
     - 1,547
   * - mutants caught, all and control
     - 90.0%, 90.0%
     - 90.0%, 95.0%
     - 90.0%, 90.0%
     - 90.0%, 95.0%
   * - bench run time
     - 66 s
     - 55 s
     - 58 s
     - 62 s

The own checks' figures: flat func setup +6.4 ps (res_ready to the collector's desc_lead[1]) and hold +11.8 ps (reg_wdata[26]), lane clk insertion 329.2 ps and spread 70.5 ps, reg_clk 78.0 ps and 13.5 ps, hold buffers 1.78% of the lane's cell area and 4.86% of the top's, channels 11.976 to 11.994 um, and the die 1.3012 tall to 1 wide.

After the turnaround analysis and the top's input margin (9146729)
------------------------------------------------------------------

``make signoff THREADS=12 CPUS=0-14 ROUTE_THREADS=12 ROUTE_CPUS=0-14
SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record`` ran on a clean clone of 9146729
with an empty build folder and the locked limits beside the clone from the
start. The commit keeps release 1.0's RTL. It adds the worst pairs of the
specification's turnaround table to the bench's worst-case run (14 jobs,
tags 0x76 to 0x83) and the top's port budgets read on each stage's wires.
The runs write the record (``runs/signoff.csv``), since the top's setup
slack and the bench's worst turnaround moved past the record's tolerance
(a sign-off run of the top without ``--record`` failed the record check on
both while the change was made, and on power, since no run of its own had
judged the lane's GDS there). The build took about 4 minutes. The lane
and its ECO revision are byte for byte those of release 1.0, and the top
and its revision are new. The verdict lines:

.. code-block:: text

   soe_lane: SIGNOFF OPEN soe_lane (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
   soe_top: SIGNOFF OPEN soe_top (not signed off): 27 passed; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record
   soe_lane_eco: SIGNOFF OPEN soe_lane_eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
   soe_top_eco: SIGNOFF OPEN soe_top_eco (not signed off): 28 passed; open: levels, goals; not applicable: antenna, rebuilt, faults, record
   flat timing: PASS
   soe_lane floorplan: PASS
   soe_lane targets: PASS
   soe_lane clocks: PASS
   soe_lane scan flush: PASS
   soe_top floorplan: PASS
   soe_top targets: PASS
   soe_top clocks: PASS
   soe_top scan flush: PASS
   reset from unknown: PASS
   ECO flat timing: PASS
   soe_lane ECO targets: PASS
   soe_lane ECO clocks: PASS
   soe_lane ECO scan flush: PASS
   soe_top ECO targets: PASS
   soe_top ECO clocks: PASS
   soe_top ECO scan flush: PASS

The target ends with an error, since it asks for SIGNOFF PASS at every
level. All 17 own checks pass. The whole run took 3 hours 9 minutes.

The lock check passed at every level (3 of 3 items). Every level is open
only on the goals of the pending list and, at the top, on the lane's
verdict. The bench's largest turnaround is 1,545 cycles at every level
(array ANDNOT run, 33 values in each odd word against 121 single-value runs
in each even word up to 30), where release 1.0 had 1,496. The record check
is not applicable because the runs wrote the record.

.. list-table::
   :header-rows: 1

   * -
     - soe_lane
     - soe_top
     - soe_lane_eco
     - soe_top_eco
   * - setup and hold slack, ps
     - +62.3, +17.4
     - +44.8, +11.6
     - +52.1, +10.6
     - +38.9, +7.9
   * - synthesized cells
     - 85,180
     - 20,009
     - 85,180
     - 20,009
   * - power, mW
     - 52.2
     - 325.2
     - 52.2
     - 325.3
   * - bench_worst_turnaround_cycles
     - 1,545
     - 1,545
     - 1,545
     - 1,545
   * - mutants caught, all and control
     - 93.3%, 90.0%
     - 90.0%, 95.0%
     - 93.3%, 90.0%
     - 90.0%, 95.0%
   * - bench run time
     - 57 s
     - 58 s
     - 60 s
     - 57 s

The own checks' figures: flat func setup +29.9 ps (release 1.0: +2.2 ps,
the top's res_desc_ready to its descriptor register) and hold +11.6 ps
(reg_wdata[22]), top clk insertion 538.5 ps and spread 94.3 ps, reg_clk
78.1 ps and 13.7 ps, top hold buffers 2,587 cells (4.40% of cell area).

After release 1.0 (99da686)
---------------------------

``make signoff THREADS=12 CPUS=0-14 ROUTE_THREADS=12 ROUTE_CPUS=0-14
SIGNOFF_JOBS=12`` ran on a clean clone of 99da686 with an empty build
folder, without ``--record``, so each run compared its figures with the
committed record. The commit adds, on top of release 1.0, the lane copies
case's run list with trailing runs in slot 7 (edge run), the unit tests of
``make unit`` and the mutant proofs; no RTL, constraint or flow file
changed. The build took about 10 minutes, and the final DEF of every level
is byte for byte the one of b4db76a. The verdict lines:

.. code-block:: text

   soe_lane: SIGNOFF OPEN soe_lane (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   soe_top: SIGNOFF OPEN soe_top (not signed off): 27 passed; open: levels, goals; not applicable: lock, frozen, antenna, rebuilt, faults
   soe_lane_eco: SIGNOFF OPEN soe_lane_eco (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, faults
   soe_top_eco: SIGNOFF OPEN soe_top_eco (not signed off): 29 passed; open: levels, goals; not applicable: antenna, rebuilt, faults
   flat timing: PASS
   soe_lane floorplan: PASS
   soe_lane targets: PASS
   soe_lane clocks: PASS
   soe_lane scan flush: PASS
   soe_top floorplan: PASS
   soe_top targets: PASS
   soe_top clocks: PASS
   soe_top scan flush: PASS
   reset from unknown: PASS
   ECO flat timing: PASS
   soe_lane ECO targets: PASS
   soe_lane ECO clocks: PASS
   soe_lane ECO scan flush: PASS
   soe_top ECO targets: PASS
   soe_top ECO clocks: PASS
   soe_top ECO scan flush: PASS

The target ends with an error, since it asks for SIGNOFF PASS at every
level. Every own check passed with the figures of b4db76a (flat func setup
+2.2 ps and hold +11.9 ps, top clk spread 93.7 ps, reg_clk 78.3 ps and
14.1 ps).

The lock check was not applicable in the first two runs, because the clone
had no copy of the locked limits beside it when they started, so nothing
was compared. The copy was put in place before
the ECO runs, whose lock checks passed (0 of 4 locked files missing or
changed), and ``signoff run --only lock`` on soe_lane and soe_top in the
same clone, each in a folder of its own, passed as well::

   PASS  lock         2 of 2 items passed, 0 s

Every level again ends in SIGNOFF OPEN, open only on the goals of the
pending list and, at the top, on the lane's verdict. The record check
passed at every level (33 and 34 items). Setup and hold slack, power, IR
drop, cells and the bench figures equal those of b4db76a. The top's
control draw now catches 19 of 20 (95.0%), since the edge run catches
mutant 109; the other shares are unchanged. The bench check noted 61 s
(lane), 62 s (top), 63 s (lane ECO) and 68 s (top ECO) for the runs added
up, still over 40 s.

.. list-table:: Main figures (whole runs of make signoff, 99da686)
   :header-rows: 1

   * - Figure
     - soe_lane
     - soe_top
     - soe_lane_eco
     - soe_top_eco
   * - setup and hold slack, ps
     - +62.3, +17.4
     - +13.1, +11.9
     - +52.1, +10.6
     - +27.7, +7.8
   * - power, mW
     - 52.2
     - 325.3
     - 52.2
     - 325.4
   * - static IR drop
     - 0.24%
     - 1.73%
     - 0.24%
     - 1.73%
   * - mutants caught, all and control
     - 93.3%, 90.0%
     - 90.0%, 95.0%
     - 93.3%, 90.0%
     - 90.0%, 95.0%
   * - bench's largest turnaround, cycles
     - 1,496
     - 1,496
     - 1,496
     - 1,496
   * - bench run time, s
     - 61
     - 62
     - 63
     - 68

Release 1.0 (b4db76a)
---------------------

``make signoff THREADS=12 CPUS=0-14 ROUTE_THREADS=12 ROUTE_CPUS=0-14
SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record`` ran on a clean clone of b4db76a,
with an empty build folder. It built both levels and their ECO revision to
GDS, ran the sign-off command on each level in turn and then the project's
own checks, and wrote ``runs/signoff.csv`` from the four runs. The final DEF
of every level is byte for byte the one that make signoff built from
cb60c57, since no layout input changed between the two commits. No level
is signed off. The verdict lines:

.. code-block:: text

   soe_lane: SIGNOFF OPEN soe_lane (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
   soe_top: SIGNOFF OPEN soe_top (not signed off): 27 passed; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record
   soe_lane_eco: SIGNOFF OPEN soe_lane_eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
   soe_top_eco: SIGNOFF OPEN soe_top_eco (not signed off): 28 passed; open: levels, goals; not applicable: antenna, rebuilt, faults, record
   flat timing: PASS
   soe_lane floorplan: PASS
   soe_lane targets: PASS
   soe_lane clocks: PASS
   soe_lane scan flush: PASS
   soe_top floorplan: PASS
   soe_top targets: PASS
   soe_top clocks: PASS
   soe_top scan flush: PASS
   reset from unknown: PASS
   ECO flat timing: PASS
   soe_lane ECO targets: PASS
   soe_lane ECO clocks: PASS
   soe_lane ECO scan flush: PASS
   soe_top ECO targets: PASS
   soe_top ECO clocks: PASS
   soe_top ECO scan flush: PASS

The target itself ends with an error, since it asks for SIGNOFF PASS at
every level.

All four levels end in SIGNOFF OPEN. The lane and its revision are open
only on the goals in the pending list (the bench's largest turnaround,
1,496 cycles against 1,100, and the outline, 37,298 um2 against 33,300).
The top and its revision are open on the same goals (the die at 262,080
um2 against 236,000) and on their levels check, which follows the lane's
verdict. Every other check passed, the mutation check among them: the
bench's new cases raise the top's share over all modules from 83.3% to
90.0% (27 of 30) and the lane's from 90.0% to 93.3% (28 of 30), with the
survivors listed in the mutant tests record. The bench's runs took 58 to
63 s in the four runs, over the 40 s that the bench check asks.

Every own check passed, flat timing included: after its fix it finds no
driver with loads and no parasitics, and reads func setup +2.2 ps and hold
+11.9 ps across both levels, as before (ECO revision +12.5 ps and +6.6 ps).

.. list-table:: Main figures (whole runs of make signoff, b4db76a)
   :header-rows: 1

   * - Figure
     - soe_lane
     - soe_top
     - soe_lane_eco
     - soe_top_eco
   * - setup and hold slack, ps
     - +62.3, +17.4
     - +13.1, +11.9
     - +52.1, +10.6
     - +27.7, +7.8
   * - synthesized cells
     - 85,180
     - 20,009
     - 85,180
     - 20,009
   * - power, mW
     - 52.2
     - 325.3
     - 52.2
     - 325.4
   * - static IR drop
     - 0.24%
     - 1.73%
     - 0.24%
     - 1.73%
   * - mutants caught, all and control
     - 93.3%, 90.0%
     - 90.0%, 90.0%
     - 93.3%, 90.0%
     - 90.0%, 90.0%
   * - bench's largest turnaround, cycles
     - 1,496
     - 1,496
     - 1,496
     - 1,496
   * - bench run time, s
     - 60
     - 61
     - 58
     - 63

A first attempt passed ``--record --release`` together, which the sign-off
command refuses ("CI and releases compare figures with the record; write it
in a run of your own"), so each level's run was repeated with ``--record``
alone on the same build. The release's ``signoff run --release`` on each
configuration compares with this record and is a run of its own.

Earlier run (cb60c57)
---------------------

``make signoff THREADS=12 SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record`` ran on a
clean clone of cb60c57. It built both levels and their ECO revision to GDS
(17 minutes), ran the sign-off command on each level in turn and then the
project's own checks, and wrote ``runs/signoff.csv`` from the four runs.
No level is signed off. The verdict lines:

.. code-block:: text

   soe_lane: SIGNOFF OPEN soe_lane (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
   soe_top: SIGNOFF FAIL soe_top (not signed off): 26 passed; failed: mutants; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record
   soe_lane_eco: SIGNOFF OPEN soe_lane_eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
   soe_top_eco: SIGNOFF FAIL soe_top_eco (not signed off): 27 passed; failed: mutants; open: levels, goals; not applicable: antenna, rebuilt, faults, record
   flat timing: FAIL, see build/signoff_logs/flat timing.log
   soe_lane floorplan: PASS
   soe_lane targets: PASS
   soe_lane clocks: PASS
   soe_lane scan flush: PASS
   soe_top floorplan: PASS
   soe_top targets: PASS
   soe_top clocks: PASS
   soe_top scan flush: PASS
   reset from unknown: PASS
   ECO flat timing: FAIL, see build/signoff_logs/ECO flat timing.log
   soe_lane ECO targets: PASS
   soe_lane ECO clocks: PASS
   soe_lane ECO scan flush: PASS
   soe_top ECO targets: PASS
   soe_top ECO clocks: PASS
   soe_top ECO scan flush: PASS

The lane and its ECO revision are open only on the goals in the pending
list (the bench's largest turnaround, 1,496 cycles, and the outline). The
top and its revision fail on the mutation check: 25 of 30 drawn mutants
caught (83.3% against 85%), with survivors 3, 12, 14, 18 and 28 without a
test. Their levels check is open because the lane's run is. The mutants
were drawn afresh, since the RTL of the lane schedule and the bench time
work changed the lines they are drawn from. The row is in the pending list,
and the tests are not written.

The own flat timing check fails in all four of its sessions, on both
revisions, because six drivers with loads have no parasitics in the lane's
extraction (``u_lane_N/_123604_/CON``, the carry output of a full adder).
Every slack it reports is positive: func setup +2.2 ps and hold +11.9 ps
(ECO revision +12.5 and +6.6 ps). The cause was not found in this run.
It lies in the check itself: the netlist leaves ``CON`` of that adder
unconnected, so the pin has no net, and the check counted a pin without a
net as a driver with loads. After the fix, which counts such a pin as
loadless, ``make flat-timing`` on the same sign-off layouts of cb60c57 passes
in all four sessions (0 drivers with loads unannotated, 718 without; the
slacks are unchanged). With one loaded net's parasitics removed it still
fails (see the record of the own checks on bad inputs).
Every other own check passed, among them the clock trees (lane 298.1 ps
and 62.2 ps, top clk 536.3 ps and 93.7 ps, reg_clk 78.3 ps and 14.1 ps)
and the ECO revision's targets, clocks and scan flush.

.. list-table:: Main figures (whole runs of make signoff, cb60c57)
   :header-rows: 1

   * - Figure
     - soe_lane
     - soe_top
     - soe_lane_eco
     - soe_top_eco
   * - setup and hold slack, ps
     - +62.3, +17.4
     - +13.1, +11.9
     - +52.1, +10.6
     - +27.7, +7.8
   * - synthesized cells
     - 85,180
     - 20,009
     - 85,180
     - 20,009
   * - power, mW
     - 52.2
     - 325.3
     - 52.2
     - 325.4
   * - static IR drop
     - 0.24%
     - 1.73%
     - 0.24%
     - 1.73%
   * - mutants caught, all and control
     - 90.0%, 90.0%
     - 83.3% (fails), 90.0%
     - 90.0%, 90.0%
     - 83.3% (fails), 90.0%
   * - bench's largest turnaround, cycles
     - 1,496
     - 1,496
     - 1,496
     - 1,496

The ECO stage changed 385 added and 450 resized cells of the lane's
118,514 (0.70%) and 278 added and 424 resized of the top's 39,631 (1.77%).
``make handoff`` was run on the same build afterwards (see the README).
