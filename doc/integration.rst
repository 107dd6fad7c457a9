Lantaura-SOE integration notes
==============================

The accelerator places sixteen Lantaura-SOE engines, each as one hard block
(``soe_top``). The block holds its own clock trees, power mesh up to M9,
reset synchronizers and scan chains, and six copies of the lane partition
(``soe_lane``), which the chip handles only as part of the block. The block
comes in two revisions with the same outline, pins and power grid, the base
revision and the ECO revision with tighter hold and transition margins.

The figures in these notes come from make signoff on commit 9b14cb2. Each
figure names its run: the whole sign-off run of a level, one of the
project's own checks (clock, target, scan flush or flat-timing check), or
the layout itself (the final DEF, the lane's abstract and the logs of the
flow's stages). No level is signed off (see Open items).

Outline and pins
----------------

.. list-table:: Outline, final DEF of make signoff on 9b14cb2
   :header-rows: 1

   * - Level
     - Die (um)
     - Area (um2)
     - Goal (um2)
   * - soe_top
     - 449.658 x 585.090
     - 263,090
     - 236,000, open
   * - soe_lane, six inside the top
     - 217.728 x 171.990
     - 37,447
     - 33,300, open

The block is built in R0, 1.30 times as tall as it is wide (1.3012), with the six
lanes in two columns over a band of top logic along the south edge. All
signal pins are on the south and west edges, and the north and east edges
carry none. The west pins lie between y = 1.6 and 40.6 um, level with the
band.

.. image:: images/soe_top_routed.png
   :width: 240
   :alt: soe_top after routing, six lanes over the band of top logic

.. list-table:: Signal pins, final DEF of make signoff on 9b14cb2 (centres
   from the south-west corner, R0)
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Position (um)
     - Pins
   * - opa_* (operand A)
     - south
     - M5
     - x 1.308 to 150.012
     - 293
   * - res_* (result)
     - south
     - M5
     - x 150.396 to 299.244
     - 325
   * - clk
     - south
     - M5
     - x 224.940, among the result pins
     - 1
   * - opb_* (operand B)
     - south
     - M5
     - x 299.628 to 448.380
     - 293
   * - rst_n
     - west
     - M4
     - y 1.644
     - 1
   * - cmp_ready, cmp_record, cmp_valid
     - west
     - M4
     - y 1.836 to 13.932
     - 66
   * - reg_clk, reg_rst_n
     - west
     - M4
     - y 14.124, 14.316
     - 2
   * - reg_req, reg_write, reg_addr, reg_wdata, reg_ack, reg_rdata
     - west
     - M4
     - y 14.508 to 28.236
     - 75
   * - scan_en, test_mode
     - west
     - M4
     - y 28.428, 28.620
     - 2
   * - scan_in, scan_out
     - west
     - M4
     - y 28.812 to 34.572, 34.764 to 40.524
     - 64

Every signal pin is a 0.024 x 0.6 um rectangle that reaches 0.6 um in from
the edge. The meaning of each port is in the interface, section Top ports.

With the block in R0 and its origin on a multiple of 0.048 um in x and y,
every pin lies on the kit's default M5 and M4 tracks (offset 0.012 um,
pitch 0.048 um). Neither side of the outline is a whole number of that
pitch, so a mirrored or rotated copy needs its origin shifted to keep its
pins on the chip's tracks.

Layers and power
----------------

.. list-table::
   :header-rows: 1

   * - Layer
     - Use in soe_top
   * - M1, M2
     - cell rails, and signals on M2
   * - M2 to M7
     - signal routing (clock on M4 to M7)
   * - M4, M5
     - west and south signal pins
   * - M5, M6
     - supply straps outside the lanes
   * - M7
     - supply straps over the die, which feed the lanes' M6 pins
   * - M8, M9
     - supply mesh over the die, M9 straps as the VDD and VSS pins

The lanes route to M6 and take their supply through their own M6 pins. In
the whole sign-off run of make signoff on 9b14cb2 the routing check found
no signal net above M7 and no supply above M9, and the top's wire by layer
was 124.2 mm on M2, 79.6 on M3, 140.5 on M4, 68.6 on M5, 91.9 on M6, 20.3
on M7 and none on M8 or M9. The chip must route no signal over the block,
since M2 to M7 are the block's and its mesh covers M8 and M9.

.. list-table:: Supply mesh, final DEF of make signoff on 9b14cb2 (R0, from
   the south-west corner)
   :header-rows: 1

   * - Layer
     - Direction
     - Width, pitch (um)
     - Centres of VSS and VDD (um)
     - Straps of each net
     - Pin
   * - M9
     - vertical
     - 1.6, 21.6
     - x = 5.08 + 21.6k and 7.68 + 21.6k, y 1.071 to 584.019
     - 21
     - yes
   * - M8
     - horizontal
     - 1.6, 21.6
     - y = 5.08 + 21.6k and 7.68 + 21.6k, x 2.808 to 446.888
     - 27
     - no
   * - M7
     - vertical
     - 0.544, 10.8
     - x = 3.08 + 10.8k and 3.816 + 10.8k
     - 42
     - no

The chip's grid joins the block on M9 only. Its M9 straps, or vias from
its Pad layer, must land on all 21 straps of each net, because sign-off
held every one of them at an ideal supply. The simplest join runs the
chip's M9 straps across the block on the block's own centres, which means
a chip M9 pitch of 21.6 um and each engine placed on that pitch. Under MY
the centres become x = 444.578 - 21.6k (VSS) and 441.978 - 21.6k (VDD). The
chip's M8 straps end at the block's edge, and the block's M8 rows carry
the mesh inside.

.. list-table:: Static IR drop, whole sign-off runs of make signoff on
   9b14cb2 (VDD 0.7 V)
   :header-rows: 1

   * - Level
     - Share
     - VDD drop
     - VSS rise
     - Ideal supply at
   * - soe_top
     - 2.0% (14 mV)
     - 1.69% (11.85 mV, at lane 2)
     - 1.69% (11.80 mV, at lane 4)
     - the 21 + 21 M9 straps
   * - soe_lane
     - 1.0% (7 mV)
     - 0.30% (2.10 mV)
     - 0.22% (1.56 mV)
     - the lane's M6 pins
   * - both, added
     - 3.0% (21 mV)
     - 1.99% (13.95 mV)
     - 1.91% (13.35 mV)
     -

The drops of the two levels add (the specification, section Layers and
power), so the block takes 3% of VDD below its M9 pins. The chip's own drop
down to those pins is outside this share, and the chip's budget must leave
the block the whole 21 mV. Both analyses are static. Dynamic drop and
electromigration were not analysed.

In the same runs an engine drew 328.4 mW on the bench's workload at the
typical corner (about 0.47 A at 0.7 V), of which 316.4 mW is the six lanes
at 52.73 mW each. The activity comes from a run without cell delays, so
glitch power is left out. Power and IR drop are estimates (see Estimates
from the SRAM model).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Figure
     - clk
     - reg_clk
     - Run (make signoff on 9b14cb2)
   * - Pin
     - south, M5, x = 224.940 um
     - west, M4, y = 14.124 um
     -
   * - Period in function
     - 1.176 ns (850 MHz)
     - 5.0 ns (200 MHz), asynchronous to clk
     -
   * - Period in shift
     - 10 ns
     - 10 ns
     -
   * - Insertion at the registers, slow corner
     - 606.4 ps at most (target 600 ps, not met)
     - 78.0 ps at most (target 350 ps)
     - own clock check
   * - Spread
     - 113.9 ps (target 100 ps, not met)
     - 13.5 ps (target 100 ps)
     - own clock check
   * - Mean arrival at the registers (the budgets' reference), slow,
       typical, fast
     - 514.0, 390.8, 320.2 ps
     - 67.1, 49.4, 39.6 ps
     - whole sign-off run
   * - Port registers away from that mean, at most
     - 13.3, 8.9, 7.3 ps (limit 58.8 ps)
     - under 1 ps (limit 250 ps)
     - whole sign-off run
   * - Transition at the register clock pins, typical corner
     - 36.3 ps over both clocks (limit 60 ps)
     -
     - whole sign-off run
   * - Transition at the slow corner, and at the clock pins
     - not measured
     - not measured
     -

The own clock check reports insertion and spread only, so the transition
comes from sign-off's clock check, which reads the typical corner alone.
The clk figures include the lanes' registers through the lane's timing
view (the lane's own tree spans 249.3 to 329.2 ps with a spread of 70.5
ps, own clock check). The constraints limit clock nets to 80 ps of
transition and take a BUFx2_ASAP7_75t_R as the driver of each clock pin.

The port budgets below count from the clock's arrival at the block's
registers, not at its pins. Each mode's constraints take as reference a
register near the mean clock arrival. The chip must therefore reach each
engine's clk pin earlier than its own registers at the engine's ports by
that insertion, which is about 514 ps at the slow corner, 391 ps at the
typical and 320 ps at the fast one. Its tree builder can take
the engine's clk pin as a sink with that much delay behind it. Whatever
skew remains between the chip's registers and the engine's reference comes
out of the port budgets. reg_clk is balanced the same way against its 67
ps, with far more room in its budgets. The block contains the whole tree of
both clocks, and the chip adds nothing inside it. In shift both clocks
come from the tester at 10 ns through the same trees.

The block was signed off with 35 ps of setup and 5 ps of hold uncertainty
on both clocks (10 ps of hold in the ECO revision) and a derate of 5% each
way on cells and wires. Clock jitter of the chip beyond these margins is
not covered.

Port budgets
------------

Every input is driven by a BUFx2_ASAP7_75t_R and every output loads 5 fF
in the constraints. The outside delay runs from the reference clock edge
described above, and the minimum outside delay is 0 at every port. Every
input is captured by a flip-flop at the pins and every output comes from
one, except res_desc_ready, res_ready and cmp_ready, which enable the load
of their output registers (the interface, section Top ports). The budgets
are those of the top's sign-off limits.

.. list-table:: Functional mode, with the worst slack by interface from the
   whole sign-off run of make signoff on 9b14cb2
   :header-rows: 1

   * - Interface
     - Edge
     - Clock
     - Outside, max
     - Left inside
     - Setup slack, slow
     - Hold slack, fast
   * - operand A inputs (opa_desc_valid, opa_desc, opa_valid, opa_data,
       opa_last)
     - south
     - clk
     - 765 ps
     - 411 ps
     - +19.5 ps
     - +24.3 ps
   * - operand A outputs (opa_desc_ready, opa_ready)
     - south
     - clk
     - 765 ps
     - 411 ps
     - +145.2 ps
     - +84.0 ps
   * - operand B inputs
     - south
     - clk
     - 765 ps
     - 411 ps
     - +30.7 ps
     - +16.2 ps
   * - operand B outputs
     - south
     - clk
     - 765 ps
     - 411 ps
     - +101.0 ps
     - +57.1 ps
   * - result inputs (res_desc_ready, res_ready)
     - south
     - clk
     - 765 ps
     - 411 ps
     - +13.2 ps
     - +20.1 ps
   * - result outputs (res_desc_valid, res_desc, res_valid, res_data,
       res_last)
     - south
     - clk
     - 765 ps
     - 411 ps
     - +141.7 ps
     - +51.7 ps
   * - completion input (cmp_ready)
     - west
     - clk
     - 530 ps
     - 646 ps
     - +153.4 ps
     - +34.1 ps
   * - completion outputs (cmp_valid, cmp_record)
     - west
     - clk
     - 530 ps
     - 646 ps
     - +421.2 ps
     - +66.1 ps
   * - register inputs (reg_req, reg_write, reg_addr, reg_wdata)
     - west
     - reg_clk
     - 2,250 ps
     - 2,750 ps
     - +2,599.3 ps
     - +11.8 ps
   * - register outputs (reg_ack, reg_rdata)
     - west
     - reg_clk
     - 2,250 ps
     - 2,750 ps
     - +2,531.9 ps
     - +57.7 ps

The input margins are small, so the chip must keep within the 765 ps.
Timed flat across both levels (own flat-timing check on the layouts of make
signoff on 9b14cb2), the worst setup path of the block is a result
input, res_ready to the collector's desc_lead[1] register, at +6.4 ps, and
the worst hold path is reg_wdata[26] to its pin register at +11.8 ps. The
check found no driver with loads that lacks parasitics, and it passed in
both modes. The scan ports and the resets are timed as their sections give.
In shift every port has 4.0 ns (40% of the shift period) outside each way,
against clk, or against reg_clk for the register port, reg_rst_n and scan
chain 31.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Pin
     - Released in
     - Minimum low time
   * - rst_n
     - west, M4, y = 1.644 um
     - clk, by a two-stage synchronizer, and up each lane column by the
       top's reset pipeline (reg_ack in reg_clk, by a synchronizer of its
       own)
     - 40 ns
   * - reg_rst_n
     - west, M4, y = 14.316 um
     - reg_clk, by a two-stage synchronizer
     - 40 ns

Both resets are asserted asynchronously. Both clocks must run while either
reset is low, because the logic behind the synchronizers resets
synchronously and the 40 ns covers the clock edges of the synchronizers,
the lane reset pipeline and the other domain (the specification, section
Clocks and resets). Outside the resets, reg_clk may stop while no register
access is under way. The streams do not need it.

The resets need no order. At power-up both must be asserted, together or
one after the other, for every register to reach its reset value. Later
either may be asserted alone. A core reset clears the streams, lanes and
register bank, and a register reset clears only the register side. The
interface (section Resets and the register port) gives the outcome of a
register transfer that either reset cuts. After rst_n the stream sources
must withdraw what they offered before it and restart at a query's open
marker (the specification, section Restart after a core reset).

In function the release from each pin is bounded to one core period
(1,176 ps) and hold is not checked, and the whole sign-off run of make
signoff on 9b14cb2 read +964.5 ps of recovery slack at the core
synchronizer and +866.5 ps at the reg_ack flip-flop (slow corner). In test mode the
synchronizers pass their reset input straight through, so the tester drives
both resets against the clocks with the shift budget of 4.0 ns. The same
run read +17.7 ps of removal slack at reg_rst_n in shift (fast corner).

Scan
----

Scan is full and muxed, with 32 chains. Each chain stays in one clock
domain, and each hop goes from a flip-flop's QN to the next SI, so the data
inverts at every flip-flop of a chain.

.. list-table:: Chains, stitching logs of make signoff on 9b14cb2
   :header-rows: 1

   * - Chains
     - Ports
     - Clock
     - Flip-flops a chain
   * - 0 to 23 (chain 4n + j is chain j of lane n)
     - scan_in[23:0], scan_out[23:0]
     - clk
     - 2,836
   * - 24 to 30
     - scan_in[30:24], scan_out[30:24]
     - clk
     - 1,139 or 1,140
   * - 31
     - scan_in[31], scan_out[31]
     - reg_clk
     - 79

The chains hold 76,121 flip-flops, so a load takes 2,836 shift cycles (28.4
us at 10 ns). The three reset synchronizers (six flip-flops) and reg_ack
are on no chain, because ASAP7 has no scan flip-flop with an asynchronous
reset. Clock gates take scan_en as their test enable.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - scan_en
     - test_mode
     - Clocks
     - Scan port budgets outside
   * - func
     - 0
     - 0
     - 1.176 ns and 5.0 ns
     - 117.6 ps on clk (chains 0 to 30) and 2,000 ps on reg_clk (chain
       31), with the ports held still
   * - shift
     - 1
     - 1
     - 10 ns on both
     - 4.0 ns each way

Both modes hold scan_en and test_mode constant, so their switching is not
timed, and no capture mode with test_mode at 1 and scan_en at 0 was timed.
Sign-off's equivalence checks compare the netlists with scan off and leave
scan_out out. On the layouts of make signoff on 9b14cb2 the project's own
scan flush passed at both levels and in both revisions.

ECO revision
------------

The ECO revision raises the hold uncertainty from 5 to 10 ps and lowers
the transition limit on data nets from 150 to 100 ps, at both levels and
in both modes (the specification, section ECO revision). It repairs the
routed layout of each level and leaves the outline, pins and power grid
unchanged, so the chip can place either revision in the same place.

.. list-table:: Base and ECO revision, make signoff on 9b14cb2
   :header-rows: 1

   * - Figure
     - Base
     - ECO
     - Run
   * - Ports, pins, pin order, outline, clock tree and logic
     -
     - 0 changes at both levels
     - whole sign-off run (frozen check)
   * - PINS and SPECIALNETS sections of the final DEF, lane's abstract
     -
     - identical to the base
     - comparison of the files
   * - Cells added and resized, top
     -
     - 554 and 439 (2.52% of 39,431)
     - ECO stage's count
   * - Cells added and resized, lane
     -
     - 829 and 847 (1.40% of 120,045)
     - ECO stage's count
   * - Setup, hold slack, top
     - +13.2, +11.8 ps
     - +18.8, +6.8 ps
     - whole sign-off run
   * - Setup, hold slack, lane
     - +25.1, +18.7 ps
     - +29.3, +8.7 ps
     - whole sign-off run
   * - Worst port slack, top
     - +13.2 ps setup (res_ready), +11.8 ps hold (reg_wdata[26])
     - +18.8 ps setup (res_ready), +6.8 ps hold (reg_wdata[26])
     - whole sign-off run
   * - Worst data transition, slow, top and lane
     - 114.9 and 140.1 ps (limit 150 ps)
     - 97.5 and 97.0 ps (limit 100 ps)
     - whole sign-off run
   * - Mean clk arrival at the registers, slow
     - 514.0 ps
     - 514.0 ps
     - whole sign-off run
   * - Power, top
     - 328.4 mW
     - 328.6 mW
     - whole sign-off run
   * - IR drop, top and lane
     - 1.69% and 0.30%
     - 1.69% and 0.30%
     - whole sign-off run

In the same make signoff the project's own targets and scan flush passed
on the ECO layouts of both levels (the top's flush in a run of its own on
the same build), and its clock check on the lane's.
The top's clock check fails on its ECO layout with the figures of the base
(clk insertion 606.4 ps and spread 113.9 ps, reg_clk 78.0 ps and 13.5 ps),
see Open items. The flat timing of the ECO layouts passed, with a setup
slack of +16.0 ps and a hold slack of +6.8 ps in function.

Estimates from the SRAM model
-----------------------------

Each lane holds six SRAMs (``fakeram_256x128``), 36 in an engine. Their
model has a timing view at the typical corner only (0.7 V, 25 C) and no
layout, so these figures are estimates:

- The timing of every lane path into or out of an SRAM, and the SRAMs'
  minimum period. The slow and fast corners use the typical view with a
  derate of 10% each way. The block's port timing passes no SRAM, because
  the ports of both levels meet flip-flops at the pins.
- The power of a lane (52.73 mW) and of an engine (328.4 mW), in which each
  SRAM counts with its view's power plus 3 mW assigned by the sign-off
  limits.
- The static IR drop of both levels, which rests on that power.
- The GDS, in which the 36 SRAM cells are empty and which DRC and LVS read
  with the SRAMs as black boxes. The SRAM's own layout must be merged before
  the chip's checks.

Open items
----------

The sign-off pending list carries the goals that the block misses and the
project's own open items, here as of make signoff on 9b14cb2:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - Lane turnaround
     - at most 1,584 cycles for any data and 1,567 for an array ANDNOT
       run (the specification's Lane turnaround), against 1,100; 1,547
       measured on an array ANDNOT run pair alone in a lane, and 1,549 in
       the engine on 60 such pairs back to back
     - lane unit test and the top's smoke test with the lane RTL (case
       interval_worst) at f19e6eb
   * - Pair interval on the worst pairs
     - 259.17 cycles a pair against 256 on 60 pairs of the array ANDNOT
       run data, since their jobs take longer than 1,520 cycles; 256.00 on
       the bench's workload
     - the top's smoke test with the lane RTL (case interval_worst) at
       f19e6eb
   * - Lane outline and die
     - 37,447 um2 against 33,300, and 263,090 um2 against 236,000
     - whole sign-off runs of make signoff on 9b14cb2
   * - Bench time
     - 55 to 66 s against 40 s
     - the four whole sign-off runs of make signoff on 9b14cb2
   * - Top's clk tree
     - insertion 606.4 ps against 600 ps, spread 113.9 ps against 100 ps
     - own clock check of both revisions in make signoff on 9b14cb2
   * - Mutation survivors that no test of the bench catches
     - five in the lane and four at the top, every share passing (lane
       90.0% and 90.0%, top 90.0% and 95.0%)
     - make signoff on 9b14cb2

Every level of make signoff on 9b14cb2 ends in SIGNOFF OPEN, open only on
these goals, and at the top on the lane's verdict. A release run
(``signoff run --release``) fails every open item, so it would fail on
these, and none was run on 9b14cb2.

Beyond the pending list, these limits of the checks matter to the chip:

- The DRC deck ran on 531 of the top's 2,655 windows and on 80 of the
  lane's 396. The kit has no antenna rules, and LVS traced the metal to the
  cells' pins with no device extracted.
- No capture mode was timed, and equivalence was checked with scan off
  only.

Views
-----

``make handoff`` writes the views of each revision and level into
``build/handoff/<revision>/<level>/``: the GDS, the abstract LEF, a Liberty
timing model for each corner, the netlists, the extracted parasitics (SPEF)
and the SDC of each mode. The chip takes soe_top's views, and soe_lane's
where its tools need the level below, since the top's netlist holds six
lane instances. The figures in these notes come from the build and the
sign-off runs of make signoff on 9b14cb2, not from the views.
