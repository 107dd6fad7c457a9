First placement of both levels
==============================

Both levels were taken through floorplan, power grid, scan swap, placement
and scan stitch at full size, from the RTL of commit 80f2db6 (lane) and
98d2981 (top) with the flow of a508a7c.

.. list-table::
   :header-rows: 1

   * - Figure
     - soe_lane
     - soe_top
   * - Die (um)
     - 201.3 x 158.5
     - 416.8 x 541.9
   * - Placed instances
     - 90,697 (5,903 taps)
     - 38,597
   * - Utilization
     - 54.7%
     - 18.1% (lanes excluded)
   * - Setup WNS / TNS (ps)
     - -167.7 / -670.5
     - -35.5 / -153.9
   * - Hold WNS (ps)
     - 12.4
     - 14.6

The lane missed by 168 ps on logic depth, not on wires. Its worst path ran
from ``bitmap_unit.source_a.arrival[0]`` to ``bitmap_unit.expand_a.code_en[1]``,
about 35 cells deep through ripple adders that compute run ends, and the
bitmap unit's population counts followed at -45 to -51 ps. Inputs of the lane
also went through decode logic before their first register
(``fwd_in_ctrl[65]`` to ``ctrl.loading``, -64 ps), which the specification
does not allow for a lane port.

At the top, ``res_ready`` and ``res_desc_ready`` drive logic ahead of their
first register (-35 and -31 ps), and ``opb_desc_ready`` leaves through logic
after its ingress (-27 ps).

Both misses went back to the RTL: the lane's retiming is recorded in
lane_retiming.rst, and the top's paths are the next change.
