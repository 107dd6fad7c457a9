Release 1.0
===========

Release 1.0 is commit b4db76a. Its layouts, netlists and constraints are
those that make signoff built and judged from a clean checkout of that
commit (see the record of sign-off from a clean checkout). The release is
then judged by ``signoff run CONFIG --release`` on each configuration, in
the same clone and on the same build, each run in a folder of its own. A
release run applies the release bars: an item that the pending list leaves
open fails, and the figures are compared with ``runs/signoff.csv``, which
make signoff's ``--record`` wrote and which is the committed one.

Verdicts
--------

.. code-block:: text

   soe_lane: SIGNOFF FAIL soe_lane (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults
   soe_top: SIGNOFF FAIL soe_top (not signed off): 28 passed; failed: levels, goals; not applicable: frozen, antenna, rebuilt, faults
   soe_lane_eco: SIGNOFF FAIL soe_lane_eco (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults
   soe_top_eco: SIGNOFF FAIL soe_top_eco (not signed off): 29 passed; failed: levels, goals; not applicable: antenna, rebuilt, faults

The lane's release run fails only on its two goals, both open in the
pending list::

   FAIL  goals        0 of 2 items passed, 0 s
           fail die_area_um2: 37298 (at most 33300) [open: ...]
           fail bench_max_lane_turnaround_cycles: 1496 (at most 1100) [open: ...]
   PASS  record       33 of 33 items passed, 0 s

Every other check passed, with the same figures as make signoff's run
(setup +62.3 ps, hold +17.4 ps, mutants 93.3% and 90.0%).

The top's release run fails on its two open goals (the die, 262,080 um2
against 236,000, and the turnaround) and on its levels check, which reads
the lane's release run and finds it failed::

   FAIL  levels       0 of 1 items passed, 0 s
           fail soe_lane: .../soe_lane/report.json says FAIL
   FAIL  goals        2 of 4 items passed, 0 s
   PASS  record       34 of 34 items passed, 0 s

Every other check passed (mutants 90.0% and 90.0%, setup +13.1 ps, hold
+11.9 ps).

The release runs of the ECO revision ran later, in the same clone of
b4db76a and on the same build, the lane's first. The lane's fails only on
its two goals, as the base lane's does::

   FAIL  goals        0 of 2 items passed, 0 s
           fail die_area_um2: 37298 (at most 33300) [open: ...]
           fail bench_max_lane_turnaround_cycles: 1496 (at most 1100) [open: ...]
   PASS  record       33 of 33 items passed, 0 s

Its other 29 checks passed with make signoff's figures (setup +52.1 ps,
hold +10.6 ps with the revision's 10 ps of hold uncertainty, mutants 93.3%
and 90.0%). The top's fails on its two open goals and on its levels check.
That check read make signoff's run of the revised lane, not the lane's
release run, and took its SIGNOFF OPEN as a failure::

   FAIL  levels       0 of 1 items passed, 0 s
           fail soe_lane: build/signoff/soe_lane_eco/report.json says OPEN [open: listed at the block's level]
   FAIL  goals        2 of 4 items passed, 0 s
   PASS  record       34 of 34 items passed, 0 s

Its other 29 checks passed (setup +27.7 ps, hold +7.8 ps, mutants 90.0% and
90.0%). The bench check noted 63 s (lane) and 62 s (top) of bench runs,
over the 40 s of the bench_time row, as in make signoff.

So every release run fails only on items that the pending list names: the
two goals at each level, and at the top the lane's verdict, which is open on
the same goals.

Hand-off views
--------------

``make handoff`` ran on the same build after make signoff and ended in
``handoff: PASS``. It wrote ten files for each revision and level under
``build/handoff/`` (GDS, LEF, Liberty at the slow, typical and fast corners,
the netlist with and without physical cells, the SPEF and the SDC of the
func and shift modes), and read each revision's top LEF and Liberty back
into the timer.
