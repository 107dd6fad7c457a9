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
