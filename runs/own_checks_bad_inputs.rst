Own checks on bad inputs
========================

Each of the project's own checks was run once on an input with a known fault,
to see it fail. The inputs were made from the build's own layouts, netlists
and sources by the edits listed, and are not kept in the repository. All runs
but the scan flush were made at commit 6133d27 and its Makefile change for
``FLOORPLAN_DEF``; the scan flush run is from the first layout of the lane,
with the check as it stands today.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Outcome
   * - flat timing (``make flat-timing``)
     - an extra constraint file that redefines clk at 1,000 ps
     - FAIL: func setup -141.6 ps, 4,083 violating endpoints; shift setup
       -4,164.1 ps
   * - flat timing
     - the lane's parasitics missing
     - FAIL in all four sessions (cannot read the lane's SPEF)
   * - flat timing, after unconnected pins count as loadless
     - the lane's slow parasitics with the section of one loaded net
       (``_049241_``, the sum output of ``_123604_``) removed
     - FAIL in func and shift setup: six drivers with loads have no
       parasitics (``u_lane_N/_123604_/SN``); run on the sign-off layouts of
       cb60c57
   * - clock targets (``make clocks``)
     - the routed lane with its 330 clock buffers swapped for BUFx2
     - FAIL: insertion 896.9 ps against 350, spread 312.8 ps against 100
   * - SLVT share (``make targets``)
     - a lane DEF with 72,599 of 84,788 cells in SLVT
     - FAIL: 85.6%, over 25%
   * - hold-buffer share
     - a lane DEF in which 16,813 inverters carry hold-buffer names
     - FAIL: 10.95% of cell area, not under 10%
   * - channel widths
     - the routed top with the right column moved 0.528 um to the right
     - FAIL: three column channels of 12.504 um
   * - channel widths
     - a top DEF with a row channel of 12.3 um
     - FAIL: channel between u_lane_3 and u_lane_4 is 12.300 um
   * - utilization (``make check-floorplan``)
     - the placed lane with every SDFHx1 swapped for SDFHx4
     - FAIL: 58.3%, outside 50 to 58%
   * - reset from unknown (``make xreset``)
     - the collector's ``active`` flag left out of its reset
     - FAIL: control output unknown after reset (top)
   * - reset from unknown
     - the lane controller's ``done_toggle`` left out of its reset
     - FAIL: control output unknown 4 cycles after reset and on (lane)
   * - scan flush (``make scan-flush``)
     - the placed lane netlist with one chain inverted by a cell model, one
       scan input cut and one flip-flop bypassed
     - FAIL: three of four chains, each with its own message

The clock buffers of the weak tree were swapped with::

   sed -E '/^ *- clkbuf/ s/BUF(x4|x8|x12|x16f)_ASAP7_75t_L/BUFx2_ASAP7_75t_R/'

Lines from the scan flush run::

   FAIL chain 0 follows its input after 2343 shifts (inverted), the netlist gives 2343 shifts and 2343 inversions
   FAIL chain 1 does not follow its input, first wrong bit 2344 shifts in
   FAIL chain 2 follows its input after 2342 shifts (as expected), the netlist gives 2343 shifts and 2343 inversions
   scan flush soe_lane: 3 of 4 chains fail

The first top DEF made for the column channel had been drawn for an older
lane outline, and on today's lane views its channels measure 8.976 to
9.300 um, so the check passed on it. The column case was therefore made again
from the current routed top, as the table shows.

The ECO stage's own guards were seen to stop on bad inputs as well:

.. list-table::
   :header-rows: 1

   * - Guard
     - Bad input
     - Outcome
   * - share of changed cells (``flow/common/eco.tcl``, 5%)
     - an early repair on global routes at the top, which changed 17.8%
     - ``eco: 6943 cells changed, over 5.0% of the base``, stage stopped
   * - revised lane abstract against the base (``make lane-eco``)
     - a base abstract with one line appended, in a scratch clone
     - ``the revised lane abstract differs from the base``, views deleted
