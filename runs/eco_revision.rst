ECO revision
============

The ECO revision raises the hold uncertainty to 10 ps and lowers the data
transition limit to 100 ps (``constraints/eco_margins.sdc``, read after each
mode's constraints). ``make eco`` repairs each level's routed database of the
base (the layout of commit b20af43) with ``flow/common/eco.tcl``, the lane first
and then the top on the revised lane's views. The revised lane's abstract is
compared with the base's, byte for byte, and was equal in every run.

On the base layouts the new margins left hold met and broke the transition
limit only, as the stage's own timing of the base read it::

   soe_lane base: fast hold: worst slack 11.4 ps   (10 ps uncertainty)
   soe_lane base: 439 slew violations               (100 ps limit)
   soe_top  base: fast hold: worst slack 6.8 ps
   soe_top  base: 367 slew violations

Attempts
--------

Each attempt was judged by the stage's extraction after its last route.
Figures are for the lane unless the top is named.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Cells added, resized
     - Setup WNS
     - Hold WNS
     - Slew misses left
   * - base, for comparison
     - none
     - +42.7
     - +11.4
     - 439
   * - A: repair on the base's extracted wires, incremental routing
     - 431, 550 (0.98%)
     - -5.7
     - +11.4
     - 92
   * - B: repair on global routes, incremental routing
     - 1,313, 1,404 (2.71%)
     - -9.5
     - +13.1
     - 197
   * - C: B, every net routed again, then a round on extracted wires
     - 1,602, 1,647 (3.25%)
     - -16.5
     - +13.1
     - 78
   * - C at the top
     - 4,135, 2,808 (17.8%)
     - stopped over 5%
     - 
     - 
   * - D: the router's routed repair loop from the base, setup margin 4 ps
     - 364, 440 (0.80%)
     - +8.7
     - +11.4
     - 0
   * - D at the top
     - 703, 743 (3.71%)
     - +37.6
     - +7.8
     - 0
   * - E: D with a setup margin of 30 ps
     - 364, 442 (0.81%)
     - +32.8
     - +11.4
     - 0
   * - E at the top
     - 703, 743 (3.71%)
     - +37.6
     - +7.8
     - 0

**A.** A repaired net loses its extracted parasitics, so the repair saw the
wires of its new buffers as free. **B.** The global routes read slew worse
than extraction (1,000 misses against 439), so the repair did more than it
needed, and the incremental router took the edited nets on long detours
through the full tracks of the base. One net of 17 um between two new
buffers came out at 141 um, with 255 ps of slew. B also resized a register
and so touched a clock net; registers have been held since. **C.** Routing
every net again removed most detours, but 71 of the 78 misses left stood in
the lane's west strip (x under 33 um, y 40 to 120 um), where the pins of
``buffer_a.low_half`` face the die's edge across 12 um of rows. At the top
the global routes read 1,061 slew misses against 367 extracted, and the
repair ran out of room (1,146 sites short) and changed 17.8% of the cells.

**D** repairs on extracted wires, routes only the edited nets, extracts
again and takes back a round that ends worse. It closed every slew miss in
both levels. In the lane, its slew buffers on the port paths (two on
``ret_in_data[94]`` to ``chain.ret_out_data[94]``, for example) took setup
from +42.7 to +8.7 ps, and sign-off read +7.3 ps. **E** asks the loop for
30 ps of setup, which it reached with two more resized cells.

Sign-off
--------

Run E was judged by a whole ``signoff run`` of each revised level (twelve
jobs, with ``--record``) on the build of commit 3e9fc04: the lane in
35 minutes and then the top in 35. Each configuration
(``signoff/soe_lane_eco.toml``, ``signoff/soe_top_eco.toml``) includes the
locked limits, adds the ECO margins to every mode's constraints and holds
ports, pins, pin order, outline, clock tree and logic to the base layout in
its ``[frozen]`` table::

   PASS  frozen       6 of 6 items passed      (lane and top: 0 changes in each)
   PASS  electrical   13 of 13 items passed    (100 ps limit on data nets)
   PASS  slack        36 of 36 items passed    (lane; top 45 of 45)
   PASS  levels       1 of 1 items passed      (top, on the revised lane's run)
   SIGNOFF PASS soe_lane_eco: 28 passed; not applicable: antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS soe_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The record check was not applicable in these runs because they wrote the
rows of ``runs/signoff.csv``; a later run compares with them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane, base
     - Lane, ECO
     - Top, base
     - Top, ECO
   * - Hold uncertainty, data transition limit
     - 5 ps, 150 ps
     - 10 ps, 100 ps
     - 5 ps, 150 ps
     - 10 ps, 100 ps
   * - Setup slack (slow corner)
     - +65.2 ps
     - +30.6 ps
     - +39.3 ps
     - +39.8 ps
   * - Hold slack (fast corner)
     - +17.7 ps
     - +12.7 ps
     - +11.4 ps
     - +7.5 ps
   * - Cells added, resized, removed
     - 
     - 364, 442, 0
     - 
     - 703, 743, 0
   * - Share of the base's 100,116 and 38,965 cells
     - 
     - 0.81%
     - 
     - 3.71%
   * - Unchanged cells moved, nets routed again
     - 
     - 26, 1,816
     - 
     - 13, 1,943
   * - Power
     - 49.7 mW
     - 49.7 mW
     - 309.9 mW
     - 310.0 mW
   * - Static IR drop
     - 0.24%
     - 0.24%
     - 1.84%
     - 1.84%
   * - SLVT share (own check)
     - 0%
     - 0%
     - 0%
     - 0%
   * - Hold buffers, share of cell area (own check)
     - 2.51%
     - 2.50%
     - 5.06%
     - 5.12%

Base figures are those of ``make signoff`` at b20af43, with its 5 ps hold
uncertainty. The base's hold paths are unchanged in the lane: the same
layout read with 10 ps gives +12.7 ps. Cells moved is the sign-off check's
count; the stage's own count of unchanged cells that moved is 19 and 12.

The own checks ran on the revised levels as ``make signoff`` would run
them: targets (SLVT 0% at both levels, hold buffers 2.50% and 5.12%,
channels 11.976 to 11.994 um), clocks (unchanged: lane 307.3 ps insertion
and 64.2 ps spread, top clk 532.4 and 97.8 ps, reg_clk 74.3 and 14.0 ps),
the scan flush of every chain on the routed netlists, and flat timing with
the ECO margins::

   flat timing func setup: worst +26.5 ps, from res_ready to u_collector.data_fifo.stored[2]$_SDFF_PP0_/D
     worst inside a lane: +71.3 ps
     worst across a lane's edge: +96.7 ps, from u_lane_3/chain.ret_out_ctrl[23]$_DFF_P_/QN
   flat timing func hold: worst +7.5 ps, from reg_wdata[18] to u_reg_port.write_data_pin[18]$_DFF_P_/D
     worst inside a lane: +12.7 ps
   flat timing shift setup and hold: PASS
   flat timing: PASS

A comparison of the DEF files found the SPECIALNETS section (the power
grid) and the placement of every macro and lane unchanged from the base at
both levels. Sign-off's ``[frozen]`` table does not hold these, and this
comparison is not among the build's checks.

A clean clone of commit 8e76a83, built with ``make lane top eco``, gave the
same DEF files at all four levels and the same lane views, byte for byte.
A ``make signoff`` from a clean checkout, which now runs both revisions,
has not been run.

Open points
-----------

- The locked limits set the base's data transition limit of 150 ps
  (``max_slew_ns``), which the revision's configuration cannot tighten, and
  its own clock entries at 10 ps do not bind ahead of the locked 5 ps: in a
  scratch clone whose ECO constraints held 7 ps, ``signoff run
  signoff/soe_lane_eco.toml --only sdc`` passed (22 of 22 items). The
  revision's 10 ps and 100 ps are carried by the constraints that sign-off
  reads, and the slack and electrical checks judged them, but nothing in
  the configuration holds the constraints to them. This stands in
  ``signoff/pending``.
- The lane's setup margin fell by 35 ps, to the port paths that took slew
  buffers, which are set by the lane's 60% port budgets.

On the lane schedule change
---------------------------

The same ECO stage ran on the new base layouts of ee10985 (the lane with
the converter change, the top with a BUFx2 before each lane's clock pin),
built in a clean clone. The ECO configurations now include the revision's
own locked limits (10 ps of hold uncertainty, 100 ps transition), in place
of their own clock entries. The stage's count and its timing of each
level, against the new base::

   soe_lane base: slow setup +29.4 ps, fast hold +13.9 ps, 431 slew violations
   soe_lane eco:  469 added, 539 resized, 0 removed (0.84% of 120,064 cells)
                  slow setup +33.2 ps, fast hold +12.7 ps, 3 slew violations
   soe_top  base: slow setup +4.8 ps, fast hold +6.9 ps, 58 slew violations
   soe_top  eco:  432 added, 950 resized, 0 removed (3.44% of 40,123 cells)
                  slow setup +8.3 ps, fast hold +6.9 ps, 0 slew violations

The three slew violations that the stage's own view leaves in the lane are
not seen by sign-off. The lane's whole run with ``--record`` ended in
SIGNOFF OPEN, 28 checks passed, with only the goals open (turnaround and
outline, as for the base): setup +43.6 ps and hold +8.2 ps at the 10 ps
uncertainty, the worst data transition 93.2 ps against 100 ps, and the
frozen check 0 changes in ports, pins, pin order, outline, clock tree and
logic. The top's whole run ended in SIGNOFF OPEN, 28 checks passed, with the
lane's open level and the goals open: setup +22.8 ps, hold +7.1 ps, worst
data transition 91.8 ps, frozen 0 changes. The ECO's own checks (targets,
clocks, scan flush, flat timing with the ECO margins) were not run on these
layouts.

On the build of cb60c57
-----------------------

The same stage ran in ``make signoff`` on a clean clone of cb60c57, on the
base layouts of the word skip and the top's new clock tree. The stage's
count and its own timing, against the new base::

   soe_lane base: slow setup +50.1 ps, fast hold +14.1 ps, 316 slew violations
   soe_lane eco:  385 added, 450 resized, 0 removed (0.70% of 118,514 cells)
                  slow setup +30.9 ps, fast hold +10.8 ps, 0 slew violations
   soe_top  base: slow setup +12.3 ps, fast hold +6.7 ps, 65 slew violations
   soe_top  eco:  278 added, 424 resized, 0 removed (1.77% of 39,631 cells)
                  slow setup +23.9 ps, fast hold +8.0 ps, 0 slew violations

Sign-off's whole runs of the same ``make signoff`` read the revision against
its base as follows (worst of the three corners, func mode).

.. list-table::
   :header-rows: 1

   * - Level
     - Cells changed
     - Setup, base / ECO
     - Hold, base / ECO (5 / 10 ps uncertainty)
     - ECO verdict
   * - soe_lane
     - 835 (0.70%)
     - +62.3 / +52.1 ps
     - +17.4 / +10.6 ps
     - SIGNOFF OPEN, goals only
   * - soe_top
     - 702 (1.77%)
     - +13.1 / +27.7 ps
     - +11.9 / +7.8 ps
     - SIGNOFF FAIL on mutants (a bench miss, not a layout one)

The lane gives up 10 ps of setup and the top gains 15 ps. The paths behind
either change were not read in this run. The frozen check passed at both
levels (6 of 6 items each).

On the top's stream input margin (9146729)
------------------------------------------

The top's base was rebuilt from its clock tree with the port budgets read
on each stage's wires (top sign-off record, stream input margin), and the
same ECO scripts ran on the new base. The lane and its revision are byte
for byte those of release 1.0. Figures from ``make signoff`` on a clean
clone of 9146729:

.. list-table::
   :header-rows: 1

   * - Level
     - Cells changed
     - Setup, base / ECO
     - Hold, base / ECO (5 / 10 ps uncertainty)
     - ECO verdict
   * - soe_lane
     - 835 (0.70% of 118,514)
     - +62.3 / +52.1 ps
     - +17.4 / +10.6 ps
     - SIGNOFF OPEN, goals only
   * - soe_top
     - 954 (2.45% of 38,903): 535 added, 419 resized
     - +44.8 / +38.9 ps
     - +11.6 / +7.9 ps
     - SIGNOFF OPEN, levels (the lane's) and goals

The new top base carries 520 fewer hold buffers than release 1.0's, and
the revision changes 252 more cells than it did there. The new base has
137 transitions over the revision's 100 ps limit by the ECO stage's count,
against 65 in release 1.0's, and none is left after the revision. The
paths behind the difference were not read. The share stays under the 5%
guard. The
frozen check passed at both levels (6 of 6 items each).
