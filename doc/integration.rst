Lantaura-SOE integration notes
==============================

The accelerator places sixteen Lantaura-SOE engines, each as one hard block
(``soe_top``). The block holds its own clock trees, power mesh up to M9,
reset synchronizers and scan chains, and six copies of the lane partition
(``soe_lane``), which the chip handles only as part of the block. The block
comes in two revisions with the same outline, pins and power grid, the base
revision and the ECO revision with tighter hold and transition margins.

Measured figures are from the build of commit ee10985 unless they name
cb60c57. The lane's word skip (906ae79), the bench time RTL and the top's
new clock tree came after ee10985, with the same outline, pins and grid, so
the figures that they move (slack, power, cells, the clock trees) are given
again from the make signoff on a clean checkout of cb60c57 in the sign-off
record in ``runs/`` and the README's table, and in the clock table below.
Each figure names its run: the
whole sign-off run of a level, one of the project's own checks (clock,
target or flat-timing check), or the layout itself (the final DEF, the
lane's abstract and the logs of the flow's stages). No level is signed off
(see Open items).

Outline and pins
----------------

.. list-table:: Outline, final DEF of the build of ee10985
   :header-rows: 1

   * - Level
     - Die (um)
     - Area (um2)
     - Goal (um2)
   * - soe_top
     - 447.930 x 585.090
     - 262,079
     - 236,000, open
   * - soe_lane, six inside the top
     - 216.864 x 171.990
     - 37,298
     - 33,300, open

The block is built in R0, 1.31 times as tall as it is wide, with the six
lanes in two columns over a band of top logic along the south edge. All
signal pins are on the south and west edges, and the north and east edges
carry none. The west pins lie between y = 1.6 and 40.6 um, level with the
band.

.. image:: images/soe_top_routed.png
   :width: 240
   :alt: soe_top after routing, six lanes over the band of top logic

.. list-table:: Signal pins, final DEF of the build of ee10985 (centres from
   the south-west corner, R0)
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Position (um)
     - Pins
   * - opa_* (operand A)
     - south
     - M5
     - x 1.308 to 149.436
     - 293
   * - res_* (result)
     - south
     - M5
     - x 149.820 to 297.804
     - 325
   * - clk
     - south
     - M5
     - x 223.932, among the result pins
     - 1
   * - opb_* (operand B)
     - south
     - M5
     - x 298.572 to 446.652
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
the whole sign-off run on the build of ee10985 the routing check found no
signal net above M7 and no supply above M9, and the top's wire by layer
was 122.0 mm on M2, 82.5 on M3, 139.8 on M4, 70.1 on M5, 94.4 on M6, 23.3
on M7 and none on M8 or M9. The chip must route no signal over the block,
since M2 to M7 are the block's and its mesh covers M8 and M9.

.. list-table:: Supply mesh, final DEF of the build of ee10985 (R0, from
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
     - y = 5.08 + 21.6k and 7.68 + 21.6k, x 2.8 to 446.9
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
the centres become x = 442.85 - 21.6k (VSS) and 440.25 - 21.6k (VDD). The
chip's M8 straps end at the block's edge, and the block's M8 rows carry
the mesh inside.

.. list-table:: Static IR drop, whole sign-off runs on the build of ee10985
   (VDD 0.7 V)
   :header-rows: 1

   * - Level
     - Share
     - VDD drop
     - VSS rise
     - Ideal supply at
   * - soe_top
     - 2.0% (14 mV)
     - 1.73% (12.1 mV, at lane 2)
     - 1.43% (10.0 mV, at lane 4)
     - the 21 + 21 M9 straps
   * - soe_lane
     - 1.0% (7 mV)
     - 0.28% (1.96 mV)
     - 0.23% (1.64 mV)
     - the lane's M6 pins
   * - both, added
     - 3.0% (21 mV)
     - 2.00% (14.0 mV)
     - 1.66% (11.6 mV)
     -

The drops of the two levels add (the specification, section Layers and
power), so the block takes 3% of VDD below its M9 pins. The chip's own drop
down to those pins is outside this share, and the chip's budget must leave
the block the whole 21 mV. Both analyses are static. Dynamic drop and
electromigration were not analysed.

In the same runs an engine drew 326.8 mW on the bench's workload at the
typical corner (about 0.47 A at 0.7 V), of which 314.7 mW is the six lanes
at 52.45 mW each. The activity comes from a run without cell delays, so
glitch power is left out. Power and IR drop are estimates (see Estimates
from the SRAM model).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Figure
     - clk
     - reg_clk
     - Run on the build of ee10985
   * - Pin
     - south, M5, x = 223.932 um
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
     - 536.3 ps at most (target 600 ps)
     - 78.3 ps at most (target 350 ps)
     - own clock check in make signoff (cb60c57)
   * - Spread
     - 93.7 ps (target 100 ps)
     - 14.1 ps (target 100 ps)
     - own clock check in make signoff (cb60c57)
   * - Mean arrival at the registers (the budgets' reference), slow,
       typical, fast
     - 499.4, 373.3, 301.3 ps
     - 67.4, 48.9, 38.8 ps
     - whole sign-off run
   * - Port registers away from that mean, at most
     - 4.6, 10.1, 13.0 ps (limit 58.8 ps)
     - under 1 ps (limit 250 ps)
     - whole sign-off run
   * - Transition at the register clock pins, typical corner
     - 39.8 ps over both clocks (limit 60 ps)
     -
     - whole sign-off run
   * - Transition at the slow corner, and at the clock pins
     - not measured
     - not measured
     -

The own clock check reports insertion and spread only, so the transition
comes from sign-off's clock check, which reads the typical corner alone.
The clk figures include the lanes' registers through the lane's timing
view (the lane's own tree spans 246.8 to 330.4 ps with a spread of 75.0
ps, own clock check). The constraints limit clock nets to 80 ps of
transition and take a BUFx2_ASAP7_75t_R as the driver of each clock pin.

The port budgets below count from the clock's arrival at the block's
registers, not at its pins. Each mode's constraints take as reference a
register near the mean clock arrival. The chip must therefore reach each
engine's clk pin earlier than its own registers at the engine's ports by
that insertion, which is about 500 ps at the slow corner, 373 ps at the
typical and 301 ps at the fast one. Its tree builder can take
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
   whole sign-off run on the build of ee10985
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
     - +15.7 ps
     - +31.7 ps
   * - operand A outputs (opa_desc_ready, opa_ready)
     - south
     - clk
     - 765 ps
     - 411 ps
     - +169.6 ps
     - +92.3 ps
   * - operand B inputs
     - south
     - clk
     - 765 ps
     - 411 ps
     - +44.0 ps
     - +17.6 ps
   * - operand B outputs
     - south
     - clk
     - 765 ps
     - 411 ps
     - +169.9 ps
     - +62.7 ps
   * - result inputs (res_desc_ready, res_ready)
     - south
     - clk
     - 765 ps
     - 411 ps
     - +21.2 ps
     - +21.4 ps
   * - result outputs (res_desc_valid, res_desc, res_valid, res_data,
       res_last)
     - south
     - clk
     - 765 ps
     - 411 ps
     - +145.4 ps
     - +51.0 ps
   * - completion input (cmp_ready)
     - west
     - clk
     - 530 ps
     - 646 ps
     - +50.4 ps
     - +59.3 ps
   * - completion outputs (cmp_valid, cmp_record)
     - west
     - clk
     - 530 ps
     - 646 ps
     - +409.8 ps
     - +68.1 ps
   * - register inputs (reg_req, reg_write, reg_addr, reg_wdata)
     - west
     - reg_clk
     - 2,250 ps
     - 2,750 ps
     - +2,597.1 ps
     - +12.1 ps
   * - register outputs (reg_ack, reg_rdata)
     - west
     - reg_clk
     - 2,250 ps
     - 2,750 ps
     - +2,532.6 ps
     - +58.1 ps

The input margins are small, so the chip must keep within the 765 ps.
Timed flat across both levels (own flat-timing check on the build of
ee10985), the worst setup path of the block is the same operand A input,
opa_data[44] to its pin register, at +7.3 ps. The scan ports and the
resets are timed as their sections give. In shift every port has 4.0 ns
(40% of the shift period) outside each way, against clk, or against reg_clk
for the register port, reg_rst_n and scan chain 31.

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
       top's reset pipeline
     - 40 ns
   * - reg_rst_n
     - west, M4, y = 14.316 um
     - reg_clk, by a two-stage synchronizer
     - 40 ns

Both resets are asserted asynchronously. Both clocks must run while either
reset is low, because the logic behind the synchronizers resets
synchronously and the 40 ns covers the clock edges of the synchronizers,
the lane reset pipeline and the other domain (the specification, section
Clocks and resets).

The resets need no order. At power-up both must be asserted, together or
one after the other, for every register to reach its reset value. Later
either may be asserted alone. A core reset clears the streams, lanes and
register bank, and a register reset clears only the register side. The
interface (section Resets and the register port) gives the outcome of a
register transfer that either reset cuts. After rst_n the stream sources
must withdraw what they offered before it and restart at a query's open
marker (the specification, section Restart after a core reset).

In function the release from each pin is bounded to one core period
(1,176 ps) and hold is not checked, and the whole sign-off run on the build
of ee10985 read +892.6 ps of recovery slack at the core synchronizer (slow
corner). In test mode the synchronizers pass their reset input straight
through, so the tester drives both resets against the clocks with the shift
budget of 4.0 ns. The same run read +14.0 ps of removal slack at reg_rst_n
in shift (fast corner).

Scan
----

Scan is full and muxed, with 32 chains. Each chain stays in one clock
domain, and each hop goes from a flip-flop's QN to the next SI, so the data
inverts at every flip-flop of a chain.

.. list-table:: Chains, stitching logs of the build of ee10985
   :header-rows: 1

   * - Chains
     - Ports
     - Clock
     - Flip-flops a chain
   * - 0 to 23 (chain 4n + j is chain j of lane n)
     - scan_in[23:0], scan_out[23:0]
     - clk
     - 2,829
   * - 24 to 30
     - scan_in[30:24], scan_out[30:24]
     - clk
     - 1,143 or 1,144
   * - 31
     - scan_in[31], scan_out[31]
     - reg_clk
     - 80

The chains hold 75,982 flip-flops, so a load takes 2,829 shift cycles (28.3
us at 10 ns). The four flip-flops of the two reset synchronizers are on no
chain, because ASAP7 has no scan flip-flop with an asynchronous reset.
Clock gates take scan_en as their test enable.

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
scan_out out. The project's own scan flush did not run on the build of
ee10985.

ECO revision
------------

The ECO revision raises the hold uncertainty from 5 to 10 ps and lowers
the transition limit on data nets from 150 to 100 ps, at both levels and
in both modes (the specification, section ECO revision). It repairs the
routed layout of each level and leaves the outline, pins and power grid
unchanged, so the chip can place either revision in the same place.

.. list-table:: Base and ECO revision, build of ee10985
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
     - 432 and 950 (3.44% of 40,123)
     - ECO stage's count
   * - Cells added and resized, lane
     -
     - 469 and 539 (0.84% of 120,064)
     - ECO stage's count
   * - Setup, hold slack, top
     - +15.7, +12.1 ps
     - +22.8, +7.1 ps
     - whole sign-off run
   * - Setup, hold slack, lane
     - +48.7, +14.5 ps
     - +43.6, +8.2 ps
     - whole sign-off run
   * - Worst port slack, top
     - +15.7 ps setup (opa_data[44]), +12.1 ps hold (reg_wdata[23])
     - +22.8 ps setup (opa_data[211]), +7.1 ps hold (reg_wdata[23])
     - whole sign-off run
   * - Worst data transition, slow, top and lane
     - 116.7 and 134.6 ps (limit 150 ps)
     - 91.8 and 93.2 ps (limit 100 ps)
     - whole sign-off run
   * - Mean clk arrival at the registers, slow
     - 499.4 ps
     - 499.4 ps
     - whole sign-off run
   * - Power, top
     - 326.8 mW
     - 327.0 mW
     - whole sign-off run
   * - IR drop, top and lane
     - 1.73% and 0.28%
     - 1.73% and 0.28%
     - whole sign-off run

The project's own checks (targets, clocks, scan flush and flat timing) were
not run on the ECO layouts of ee10985.

Estimates from the SRAM model
-----------------------------

Each lane holds six SRAMs (``fakeram_256x128``), 36 in an engine. Their
model has a timing view at the typical corner only (0.7 V, 25 C) and no
layout, so these figures are estimates:

- The timing of every lane path into or out of an SRAM, and the SRAMs'
  minimum period. The slow and fast corners use the typical view with a
  derate of 10% each way. The block's port timing passes no SRAM, because
  the ports of both levels meet flip-flops at the pins.
- The power of a lane (52.45 mW) and of an engine (326.8 mW), in which each
  SRAM counts with its view's power plus 3 mW assigned by the sign-off
  limits.
- The static IR drop of both levels, which rests on that power.
- The GDS, in which the 36 SRAM cells are empty and which DRC and LVS read
  with the SRAMs as black boxes. The SRAM's own layout must be merged before
  the chip's checks.

Open items
----------

The sign-off pending list carries the goals that the block misses:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run on the build of ee10985
   * - Lane turnaround on the bench's worst data
     - 1,502 cycles against 1,100
     - bench runs of the whole sign-off runs
   * - Lane outline and die
     - 37,298 um2 against 33,300, and 262,079 um2 against 236,000
     - whole sign-off runs
   * - Spread of clk at the top
     - 104.3 ps against 100 ps
     - own clock check
   * - Bench time
     - 90 s against 40 s
     - lane's whole sign-off run
   * - Mutation survivors without a test
     - four in the lane and four at the top are named, and the shares
       caught pass
     - whole sign-off runs

The whole sign-off runs of both levels in both revisions end in SIGNOFF
OPEN. Only the outline and turnaround goals are open, and at the top also
the lane's level. Beyond the pending list, these limits of the checks
matter to the chip:

- The DRC deck ran on 531 of the top's 2,655 windows and on 80 of the
  lane's 396. The kit has no antenna rules, and LVS traced the metal to the
  cells' pins with no device extracted.
- The own scan flush, the reset-from-unknown check and the top's floorplan
  check did not run on the build of ee10985, and no own check ran on its
  ECO layouts.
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
sign-off runs of ee10985, not from the views.
