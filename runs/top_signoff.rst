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

Stream input margin
-------------------

On release 1.0 the top's worst setup path ran from ``opa_desc[4]`` to its
pin register ``u_ingress_a.desc_pin[4]``, at +13.1 ps in sign-off and
+12.3 ps in the flow's final report. The stream inputs keep their full
765 ps budget against the mean clock arrival.

Cause
~~~~~

We read the ten worst stream input paths on the routed top (flow's
extraction, slow corner for setup, fast for hold). The wire and the pin
register's place cost almost nothing. Each ``opa_desc`` pin register sits
9 to 24 um from its pin, and the wires add about 4 ps. The port buffer adds
31 to 44 ps. The pin registers' clock arrives 5 to 6 ps ahead of the mean,
and the derates on the reference register's and the pin register's whole
clock paths, with no common-path credit between them, cost about 67 ps on
every input. The rest went into hold buffers (flow's final report,
slow corner, excerpt)::

                         492.2  492.2   clock network delay (propagated)
                         765.0 1257.2 v input external delay
        1    0.7   11.2    2.3 1259.5 v opa_desc[4] (in)
        1    3.0   23.1   36.1 1295.7 v input8203/Y (BUFx2_ASAP7_75t_R)
        1    0.6   11.0   34.1 1329.7 v hold13860/Y (BUFx2_ASAP7_75t_R)
        1    0.6   15.1   39.3 1454.6 v hold13864/Y (BUFx4_ASAP7_75t_R)
        1    0.7   15.4   41.0 1495.6 v hold16263/Y (BUFx4_ASAP7_75t_R)
        1    0.6   15.0   40.8 1536.4 v hold16264/Y (BUFx4_ASAP7_75t_R)
                         421.7 1597.7   clock network delay (propagated)
                         -13.9 1548.7   library setup time
                                 12.3   slack (MET)

Those seven buffers added 239 ps at the slow corner, but the path kept
58.5 ps of hold at the fast corner, where 12 ps would do. The padding came
from two errors in the stages' timing, not from the routed layout:

* Each stage read the constraints before its wires were estimated, so the
  reference register chosen as "nearest the mean" was picked on a tree
  without wires. At global route that register
  (``u_ingress_b.beat_data[101]``) arrived 7 ps ahead of the wired mean, so
  every input's hold read 7 ps worse.
* Global-route estimates with the platform's layer values put the mean
  clock arrival 40 ps later than extraction did at the fast corner. They
  put the ingress pin registers 15 ps past the mean, and extraction put
  them 2 ps past it. With the extraction rules the same estimate gave the
  pin registers 4 ps past a mean of 288 ps, against 292 ps after extraction.

On the release's tree, global route read 4.7 ps of hold on ``opa_desc[4]``
(12.4 ps with the reference picked on its wires), below the 12 ps margin,
and added two BUFx4. The routed layout keeps about 25 ps with the first
five buffers alone.

Fix
~~~

The top reads its constraints again once each stage has its wires, at the
clock tree, global route, detailed route and the final report, and its
global routes are estimated by the extraction rules. The lane's stages keep
the old order (``port_budgets_on_wires`` is set in the top's closure
settings only), so the released lane is reused as it is. The flow change is
commit ccb8e14 and the router's hook is ebe51e5. Estimating by the
extraction rules at the clock tree stage as well gave +17.2 ps in the flow,
+18.9 ps in sign-off and a clk spread of 96.2 ps, so we kept it to global
route.

The top was rebuilt from the clock tree on (the lane and the top's placed
database of release 1.0, four threads), judged with
``signoff run --only slack`` and by the own clock check, and compared with
release 1.0 as built.

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.0
     - with the fix
   * - worst stream input setup, flow's final report (slow)
     - +10.8 ps (``opa_desc[4]``)
     - +35.8 ps (``res_desc_ready``)
   * - ``opa_desc[4]`` setup, flow's final report (slow)
     - +10.8 ps
     - +81.6 ps
   * - worst setup by input group, flow (opa_desc, opa_data, opb_desc,
       opb_data, res ready)
     - +10.8, +16.3, +34.4, +56.2, +16.2 ps
     - +58.3, +48.2, +68.9, +60.6, +35.8 ps
   * - worst stream input hold, flow (fast)
     - +26.0 ps
     - +18.9 ps
   * - sign-off setup (SS), worst path
     - +13.1 ps, ``opa_desc[4]``
     - +44.8 ps, ``res_ready`` to ``u_collector.desc_lead[3]``
   * - sign-off hold, SS and FF
     - +32.5 and +11.9 ps
     - +32.1 and +11.6 ps
   * - sign-off output setup and hold (SS)
     - +133.8 and +120.2 ps
     - +144.8 and +114.3 ps
   * - flow's final slack, slow setup and fast hold
     - +12.3 and +11.7 ps
     - +35.8 and +11.7 ps
   * - clk spread and insertion (own check)
     - 93.7 and 536.3 ps
     - 94.3 and 538.5 ps
   * - hold buffers, components in the final DEF
     - 3,107 and 154,008
     - 2,587 and 153,103

Total negative slack stays 0 at both corners. The flow's 10.8 ps for
release 1.0 is read with the reference picked on extracted wires, and its
own final report gave 12.3 ps with the old reference.

Unchecked and open
~~~~~~~~~~~~~~~~~~

* Hold at the fast corner lost 0.3 ps in sign-off (register port input,
  ``reg_wdata[22]``), output hold lost 5.9 ps at SS and 2.1 ps at FF
  (+50.2 ps left), and the clk spread rose 0.6 ps. These move with any
  rebuild from the clock tree and keep their margins, but none of them is
  better. The stream inputs' own hold fell from +26.0 to +18.9 ps by
  design, since their padding was the excess.
* Flat timing (``make flat-timing``) and the electrical, clocks and sdc
  checks of sign-off were not run on this build.
* The lane still picks its reference register on a tree without wires.
  Setting ``port_budgets_on_wires`` there needs a lane rebuild and its own
  sign-off run.
* Re-reading the constraints replaces input delays that already have a
  reference pin. The router handles that, but OpenSTA itself refuses it
  under sign-off's helper, so a port of these scripts to OpenROAD must read
  them first before the tree is marked built.
