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
mutation checks ended, so it has no verdict, and no top run has yet ended in
SIGNOFF PASS.

The top's clock check fails on the spread at clk (101.0 ps against 100 ps),
which is listed in ``signoff/pending``. No end-to-end ``make signoff`` has
yet run with the fixed target in one go.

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
