Runs
====

One row for each layout run that decided something. Times are in ps at the
slow corner (setup) and the fast corner (hold, after the clock tree), with
placement figures from estimated wires and ideal clocks. The record of each
run is in the file that the last column names.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cells
     - Record
   * - first synthesis
     - soe_lane
     - 80f2db6
     - synthesis
     - -145
     - -3,139
     - n/a
     - n/a
     - n/a
     - 66,438
     - first_synthesis.rst
   * - first placement
     - soe_lane
     - a508a7c
     - placement
     - -167.7
     - -670.5
     - 12.4
     - n/a
     - n/a
     - 90,697 placed
     - first_placement.rst
   * - first placement
     - soe_top
     - a508a7c
     - placement
     - -35.5
     - -153.9
     - 14.6
     - n/a
     - n/a
     - 38,597 placed
     - first_placement.rst
   * - lane retimed
     - soe_lane
     - 06f5331
     - placement
     - +22.3
     - 0
     - 10.6
     - n/a
     - n/a
     - 70,863 synthesized
     - lane_retiming.rst
   * - lane build and sign-off
     - soe_lane
     - f096def
     - GDS, whole sign-off
     - +50.1
     - 0
     - +13.7
     - 0 short (3,163 over adjusted)
     - 0
     - 93,590 placed
     - lane_signoff.rst
   * - top build
     - soe_top
     - a41a132
     - GDS, sign-off slack, electrical, clocks, routing
     - +10.9
     - 0
     - +19.2
     - 0 short (2,484 over adjusted)
     - 0
     - 20,027 synthesized
     - top_build.rst
   * - top rebuilt, channels within 12 um
     - soe_top
     - 8a9c400
     - GDS
     - +7.5 (flow)
     - 0
     - +19.0 (flow)
     - 0 short (3,772 over adjusted)
     - 0
     - 20,027 synthesized
     - top_build.rst
