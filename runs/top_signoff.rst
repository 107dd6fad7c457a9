Top sign-off, first whole runs
==============================

First whole run
---------------

The top was built at commit 514c20b on the lane of f17fd10 and judged by a
whole ``signoff run signoff/soe_top.toml`` (eight jobs, 38 minutes). It
failed three checks, and passed the other 26, slack among them::

   FAIL  electrical   slew: 718 pins over; worst u_lane_5/ret_in_data[*] 0.889 ns (at most 0.142)
   FAIL  crossings    the two reset synchronizers and the register port's handshake undeclared
   FAIL  drc          42 markers of M4.S.2 (M4 end-to-end spacing, 40 nm)
   PASS  slack        45 of 45 items passed
   SIGNOFF FAIL soe_top (not signed off): 26 passed

Setup slack was +5.4 ps and hold slack +11.3 ps at their worst corners, with
516,081 um of wire and 310.5 mW.

Causes and fixes
----------------

**Slew.** The upper lanes' return chain inputs are held at 0, and 24 pins
shared a tie cell. A tie cell has no drive of its own, so the far pins saw
the wire's RC alone. Four pins a tie still left 336 pins at 0.50 ns, because
legalization had moved the ties into the channels, up to 150 um away: the
upper lanes stood flush with the core's north edge and left no row above
them. The core is now 2.7 um taller, the ties are put at their pins after
global placement and grouped by edge as well as value (commits aab9337 and
cd05d09). The longest tie net is now 17 um, and the electrical check passes.

**Crossings.** The reset synchronizers (``u_core_reset``,
``u_reg_port.port_reset``) and the register port's request and acknowledge
toggles are now declared as crossings (commit ae1d2b6). The reset's
assertion reaches the synchronizers' asynchronous clears directly, which is
declared as a crossing of its own in the functional mode. Note that an
unsynchronized use of ``rst_n`` would fall under the same entry, so that
entry does not prove the absence of one.

**DRC.** All 42 markers stood in the lanes, seven in each, at the left pin
edge of ``buffer_a.high_half``. A core strap on M5 crosses that edge and
the grid dropped single vias onto the SRAM's VSS rails, which start 48 nm
inside the macro, so the via's M4 landing ended 39 nm from the signal pins
on the same tracks. The lane's own DRC checks 72 of its 357 windows and had
not drawn these. The lane's grid now takes out the 34 vias that stand within
40 nm of an SRAM signal pin (commit 115481c). A KLayout space check of the
rebuilt lane's M4 at the six SRAM pin edges found no pair under 40 nm.

After the fixes
---------------

The lane's whole run after the grid fix ended in SIGNOFF PASS (see the lane
record). The rebuilt top passed sign-off's electrical and slack checks
(``--only electrical,slack``, commit cd05d09)::

   PASS  electrical   13 of 13 items passed
   PASS  slack        45 of 45 items passed

.. list-table::
   :header-rows: 1

   * - Figure
     - 514c20b
     - cd05d09
   * - setup slack, worst corner
     - +5.4 ps
     - +25.5 ps
   * - hold slack, worst corner
     - +11.3 ps
     - +11.5 ps
   * - slew violations
     - 718
     - 0
   * - tie cells for the upper lanes
     - 33
     - 184
   * - die
     - 422.9 x 550.0 um
     - 422.9 x 552.7 um
   * - hold buffers (own check)
     - 3,087 (5.3% of cell area, measured at f954334)
     - 3,210 (5.2%)
   * - clock spread at clk (own check)
     - 94.1 ps (measured at f954334)
     - 101.0 ps, over the 100 ps target

The clock spread at the top's clk moved between 89.1 and 101.0 ps over three
builds that differed only in placement. It is listed in ``signoff/pending``
with its cause.

Whole runs from a clean checkout
--------------------------------

``make signoff`` was run on a clean checkout of 0c868e7, whose layouts equal
those of 115481c (lane) and cd05d09 (top) file for file. It built both
levels to GDS in about 10 minutes and ran each level's whole sign-off with
eight jobs (lane 61 minutes, top 80 minutes, beside other work)::

   soe_lane: SIGNOFF PASS soe_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   soe_top: SIGNOFF FAIL soe_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults
     fail wire_length_um: 5.29e+05, recorded as 5.1608e+05 (within 1.03e+04)

The top's only miss was its record row, which still held the 514c20b
layout's wire length. The row was renewed from the same layout with
``--only size,placement,routing,slack --record``. The top's DRC ran on 482
of its 2,408 windows and found no marker beyond the stock set. The mutation
check passed its bars (93.3% and 85.0%) with five survivors, all in lane
logic and not yet followed up: the load address's reset in the lane
controller, an SRAM's chip enable held on, and three in the word source and
the array merge's gallop.

.. list-table::
   :header-rows: 1

   * - Figure
     - soe_top, 0c868e7
   * - setup, hold slack (worst corner)
     - +25.5 ps, +11.5 ps
   * - power on the workload
     - 310.0 mW, six lanes at 49.67 mW each
   * - static IR drop
     - 1.84% (12.9 mV), limit 2%
   * - clock latency, skew at the top's registers
     - 467 ps, 23 ps
   * - wire length
     - 529,002 um
   * - coverage, lines and branches
     - 99.9%, 99.4%
   * - mutants caught, all and control
     - 93.3%, 85.0%

In that first end-to-end run, the project's own checks that follow the two
sign-off runs were all reported failed, although each of them had run: the
log names hold spaces and were not quoted, so make took the second word as
a target. The fix (commit 60c5eb4) quotes them and makes the checks a target
of their own, ``make signoff-checks``, which was then run in the same
checkout on the same builds. The top's scan flush failed once more there,
because its build folder had been left half written when the first run was
stopped. The flush now starts from an empty folder (commit 1a3c0d9).

The own checks, as ``make signoff-checks`` printed them at 1a3c0d9::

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

A second whole top run on febd6a1, after the record row was renewed, passed
the 25 checks that it finished (slack, electrical, clocks, power, IR drop,
gatesim, coverage and bench among them). It was stopped before its DRC and
mutation checks ended, so it has no verdict.

The top's clock check failed on the spread at clk (101.0 ps against 100 ps).
The cause and the fix are in the top clock spread record.

Sign-off of b20af43
-------------------

``make signoff SIGNOFF_JOBS=8`` was started on a clean checkout of db7d38e
and stopped during the lane's sign-off, once the buffers before the lanes'
clock pins had been judged (commit b20af43). It was then run on a clean
checkout of b20af43 in one go: both levels to GDS in 8 minutes, the lane's
whole sign-off in 52 minutes and the top's in 81, most of it the DRC on 482
of the 2,408 windows, and then the own checks, beside other runs.
The top's layout came out equal, file for file in its DEF, to the build
that the clock spread record measured. The verdicts::

   soe_lane: SIGNOFF PASS soe_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   soe_top: SIGNOFF PASS soe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   flat timing: PASS
   soe_lane floorplan: PASS
   soe_lane targets: PASS
   soe_lane clocks: PASS
   soe_lane scan flush: PASS
   soe_top floorplan: PASS
   soe_top targets: PASS
   soe_top clocks: PASS
SCAN_RESET_LINES

From the top's report::

   PASS  drc          3 of 3 items passed, 4846 s
           note: the deck ran on 482 of the die's 2408 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 2749 s
   PASS  record       32 of 32 items passed, 0 s
   figures: period_ns=1.176 setup_slack_ns=0.039294 hold_slack_ns=0.011359

.. list-table::
   :header-rows: 1

   * - Figure
     - soe_lane, b20af43
     - soe_top, b20af43
   * - setup, hold slack (worst corner)
     - +65.2 ps, +17.7 ps
     - +39.3 ps, +11.4 ps
   * - power on the workload
     - 49.67 mW
     - 309.9 mW
   * - static IR drop
     - 0.24% (1.7 mV)
     - 1.84% (12.9 mV)
   * - wire length
     - 991,995 um
     - 529,002 um
   * - coverage, lines and branches
     - 99.9%, 99.3%
     - 99.9%, 99.4%
   * - mutants caught, all and control
     - 90.0%, 85.0%
     - 93.3%, 85.0%
   * - clock insertion and spread (own check)
     - 307.3 ps, 64.3 ps
     - 532.4 ps, 97.8 ps
   * - hold buffers (own check)
     - 2.51% of cell area
     - 5.06% of cell area

The mutation checks in this run used the bench of b20af43. Its survivors
are the same as before, and the cases added since for them are in the
mutant survivors record.

Flat timing
-----------

Both levels were timed flat on the layouts of cd05d09 (``make flat-timing``
on sign-off's netlists and extracted parasitics of each level, the six
lanes read with ``read_spef -path``, four sessions of about a minute each).
Every driver with loads had parasitics::

   flat timing func setup: worst +33.6 ps, from res_ready to u_collector.desc_lead[2]$_SDFF_PP0_/D
     worst inside a lane: +71.3 ps
     worst across a lane's edge: +156.9 ps
   flat timing func hold: worst +11.5 ps, from reg_wdata[31] to u_reg_port.write_data_pin[31]$_DFF_P_/D
     worst inside a lane: +17.7 ps
     worst across a lane's edge: none among the 5,000 worst endpoints
   flat timing: PASS

The shift mode passed as well (hold +11.5 ps, the same paths). Hold inside
a lane reads the same flat as in the lane's own sign-off (+17.7 ps). Setup
in the top's own logic reads +33.6 ps flat against +25.5 ps by sign-off on
the lane's timing views, so the views are the more pessimistic of the two
here.

In the run of b20af43 the flat timing read::

   flat timing func setup: worst +26.7 ps, TNS 0.0 ps, 0 violating endpoints, from res_ready to u_collector.data_fifo.stored[2]$_SDFF_PP0_/D
     worst inside a lane: +71.3 ps
     worst across a lane's edge: +153.0 ps
   flat timing func hold: worst +11.4 ps, TNS 0.0 ps, 0 violating endpoints, from reg_wdata[31] to u_reg_port.write_data_pin[31]$_DFF_P_/D
     worst inside a lane: +17.7 ps

The shift mode gave the same hold figures. Setup in the top's own logic
reads +26.7 ps flat against +39.3 ps by sign-off on the lane's views, both
on paths from res_ready into the collector. At cd05d09 the flat figure was
the higher one, by 8.1 ps. We have not traced the difference between the
two analyses; both pass.
