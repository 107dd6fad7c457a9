Runs
====

One row for each layout run that decided something. Times are in ps at the
slow corner (setup) and the fast corner (hold, after the clock tree), with
placement figures from estimated wires and ideal clocks. The ECO runs' hold
figures include the revision's 10 ps of hold uncertainty. The record of each
run is in the file that the last column names.

The RTL was frozen from commit 2145efe (the collector's handshake pins, for
top timing) until the lane's schedule changed, for the turnaround target:
f524390 (the drain follows the converter, the word stream skips empty
words), abdaca3 (a holding register beside each of A and B) and 5062e94 (the
converter takes 32 values or 16 runs a step). The rows from f524390 on are
on those changes; their records are in the lane schedule record. Coverage
and the mutation check run on every landing.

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
   * - top scan by clock gate
     - soe_top
     - f954334
     - GDS, own checks
     - +6.4 (flow)
     - 0
     - +11.7 (flow)
     - n/a
     - 0
     - 32,652 placed
     - top_build.rst
   * - lane whole sign-off
     - soe_lane
     - f17fd10
     - GDS, whole sign-off (PASS)
     - +50.1
     - 0
     - +13.7
     - 0 short
     - 0
     - 70,857 synthesized
     - lane_signoff.rst
   * - top whole sign-off
     - soe_top
     - 514c20b
     - GDS, whole sign-off (FAIL: electrical, crossings, drc)
     - +5.4
     - 0
     - +11.3
     - n/a (not kept)
     - 42
     - 20,021 synthesized
     - top_signoff.rst
   * - lane grid without vias by SRAM pins
     - soe_lane
     - 115481c
     - GDS, whole sign-off (PASS)
     - +65.2
     - 0
     - +17.7
     - 0 short (3,448 over adjusted)
     - 0
     - 94,022 placed
     - lane_signoff.rst
   * - top ties in a strip of rows
     - soe_top
     - cd05d09
     - GDS, sign-off electrical and slack
     - +25.5
     - 0
     - +11.5
     - 0 short (1,717 over adjusted)
     - 0 router
     - 33,262 placed
     - top_signoff.rst
   * - make signoff, clean checkout
     - soe_lane
     - 0c868e7
     - GDS, whole sign-off (PASS)
     - +65.2
     - 0
     - +17.7
     - 0 short (3,448 over adjusted)
     - 0
     - 94,022 placed
     - top_signoff.rst
   * - make signoff, clean checkout
     - soe_top
     - 0c868e7
     - GDS, whole sign-off (FAIL: record only)
     - +25.5
     - 0
     - +11.5
     - 0 short (1,717 over adjusted)
     - 0
     - 33,262 placed
     - top_signoff.rst
   * - lane clock pins behind a buffer
     - soe_top
     - b20af43 (built on db7d38e)
     - GDS, sign-off electrical and slack, own checks
     - +39.3
     - 0
     - +11.4
     - 0 short (1,077 over adjusted)
     - 0 router
     - 33,039 placed
     - top_clock_spread.rst
   * - make signoff, clean checkout
     - soe_lane
     - b20af43
     - GDS, whole sign-off (PASS)
     - +65.2
     - 0
     - +17.7
     - 0 short (3,448 over adjusted)
     - 0
     - 94,022 placed
     - top_signoff.rst
   * - make signoff, clean checkout
     - soe_top
     - b20af43
     - GDS, whole sign-off (PASS)
     - +39.3
     - 0
     - +11.4
     - 0 short (1,077 over adjusted)
     - 0
     - 33,039 placed
     - top_signoff.rst
   * - ECO attempt A, repair on base parasitics
     - soe_lane
     - uncommitted, on 2490930
     - ECO route, flow extraction
     - -5.7
     - -5.7
     - +11.4
     - n/a
     - 0
     - 431 added, 550 resized
     - eco_revision.rst
   * - ECO attempt B, repair on global routes
     - soe_lane
     - uncommitted, on 2490930
     - ECO route, flow extraction
     - -9.5
     - -13.7
     - +13.1
     - 7,811 incremental
     - 0
     - 1,313 added, 1,404 resized
     - eco_revision.rst
   * - ECO attempt C, every net routed again
     - soe_lane
     - uncommitted, on 2490930
     - ECO route, flow extraction
     - -16.5
     - -26.7
     - +13.1
     - 4,566 incremental
     - 0
     - 1,602 added, 1,647 resized
     - eco_revision.rst
   * - ECO attempt C, every net routed again
     - soe_top
     - uncommitted, on 2490930
     - stopped: 17.8% of cells changed
     - -35.4 (routed)
     - -61.7
     - +6.9
     - n/a
     - 0
     - 4,135 added, 2,808 resized
     - eco_revision.rst
   * - ECO D, routed repair loop, setup margin 4 ps
     - soe_lane
     - 18274ee
     - GDS, whole sign-off (FAIL: record only)
     - +7.3
     - 0
     - +12.7
     - n/a
     - 0
     - 364 added, 440 resized
     - eco_revision.rst
   * - ECO E, setup margin 30 ps
     - soe_lane
     - 3e9fc04
     - GDS, whole sign-off (PASS)
     - +30.6
     - 0
     - +12.7
     - n/a
     - 0
     - 364 added, 442 resized
     - eco_revision.rst
   * - ECO E, setup margin 30 ps
     - soe_top
     - 3e9fc04
     - GDS, whole sign-off (PASS)
     - +39.8
     - 0
     - +7.5
     - n/a
     - 0
     - 703 added, 743 resized
     - eco_revision.rst
   * - ECO E, flat timing
     - both
     - 3e9fc04
     - sign-off layouts, flat
     - +26.5
     - 0
     - +7.5
     - n/a
     - n/a
     - 441,164 in all
     - eco_revision.rst
   * - lane schedule, first build
     - soe_lane
     - f524390
     - global route (failed)
     - n/a
     - n/a
     - n/a
     - 13,318 edges
     - n/a
     - 75,038
     - lane_schedule.rst
   * - holding register beside each buffer
     - soe_lane
     - abdaca3
     - GDS (flow's final report)
     - +18.0
     - 0
     - +18.9
     - 1,850 edges
     - n/a
     - 75,038
     - lane_schedule.rst
   * - top, BUFx4 before lane clock pins
     - soe_top
     - abdaca3
     - GDS (flow's final report)
     - +15.7
     - 0
     - +12.1
     - n/a
     - n/a
     - n/a
     - top_clock_spread.rst
   * - top, no lane clock delay
     - soe_top
     - 12b6c42
     - GDS (flow's final report)
     - +3.5
     - 0
     - +11.9
     - n/a
     - n/a
     - n/a
     - top_clock_spread.rst
   * - converter at 32 values a step
     - soe_lane
     - 5062e94
     - GDS (flow's final report)
     - +29.4
     - 0
     - +18.9
     - 3,391 edges
     - n/a
     - 85,286
     - lane_schedule.rst
   * - top, BUFx2 before lane clock pins
     - soe_top
     - ee10985
     - GDS (flow's final report)
     - +4.8
     - 0
     - +11.9
     - n/a
     - n/a
     - n/a
     - top_clock_spread.rst
   * - whole sign-off, clean clone
     - soe_lane
     - ee10985
     - GDS, whole sign-off (OPEN: goals)
     - +48.7
     - 0
     - +14.5
     - n/a
     - 0
     - 85,280
     - lane_schedule.rst
   * - whole sign-off, clean clone
     - soe_top
     - ee10985
     - GDS, whole sign-off (OPEN: levels, goals)
     - +15.7
     - 0
     - +12.1
     - n/a
     - 0
     - 20,051
     - top_clock_spread.rst
   * - ECO, whole sign-off, clean clone
     - soe_lane
     - ee10985
     - GDS, whole sign-off (OPEN: goals)
     - +43.6
     - 0
     - +8.2
     - n/a
     - 0
     - 469 added, 539 resized
     - eco_revision.rst
   * - ECO, whole sign-off, clean clone
     - soe_top
     - ee10985
     - GDS, whole sign-off (OPEN: levels, goals)
     - +22.8
     - 0
     - +7.1
     - n/a
     - 0
     - 432 added, 950 resized
     - eco_revision.rst
   * - make signoff, clean clone
     - soe_lane
     - cb60c57
     - GDS, whole sign-off (OPEN: goals)
     - +62.3
     - 0
     - +17.4
     - n/a
     - 0
     - 85,180
     - make_signoff.rst
   * - make signoff, clean clone
     - soe_top
     - cb60c57
     - GDS, whole sign-off (FAIL: mutants; open: levels, goals)
     - +13.1
     - 0
     - +11.9
     - n/a
     - 0
     - 20,009
     - make_signoff.rst
   * - make signoff, clean clone, ECO
     - soe_lane
     - cb60c57
     - GDS, whole sign-off (OPEN: goals)
     - +52.1
     - 0
     - +10.6
     - n/a
     - 0
     - 385 added, 450 resized
     - make_signoff.rst
   * - make signoff, clean clone, ECO
     - soe_top
     - cb60c57
     - GDS, whole sign-off (FAIL: mutants; open: levels, goals)
     - +27.7
     - 0
     - +7.8
     - n/a
     - 0
     - 278 added, 424 resized
     - make_signoff.rst
   * - make signoff, clean clone
     - soe_lane
     - b4db76a
     - GDS, whole sign-off (OPEN: goals)
     - +62.3
     - 0
     - +17.4
     - n/a
     - 0
     - 85,180
     - make_signoff.rst
   * - make signoff, clean clone
     - soe_top
     - b4db76a
     - GDS, whole sign-off (OPEN: levels, goals)
     - +13.1
     - 0
     - +11.9
     - n/a
     - 0
     - 20,009
     - make_signoff.rst
   * - make signoff, clean clone, ECO
     - soe_lane
     - b4db76a
     - GDS, whole sign-off (OPEN: goals)
     - +52.1
     - 0
     - +10.6
     - n/a
     - 0
     - 385 added, 450 resized
     - make_signoff.rst
   * - make signoff, clean clone, ECO
     - soe_top
     - b4db76a
     - GDS, whole sign-off (OPEN: levels, goals)
     - +27.7
     - 0
     - +7.8
     - n/a
     - 0
     - 278 added, 424 resized
     - make_signoff.rst
   * - release run, make signoff's build
     - soe_lane
     - b4db76a
     - GDS, release run (FAIL: goals)
     - +62.3
     - 0
     - +17.4
     - n/a
     - 0
     - 85,180
     - release.rst
   * - release run, make signoff's build
     - soe_top
     - b4db76a
     - GDS, release run (FAIL: levels, goals)
     - +13.1
     - 0
     - +11.9
     - n/a
     - 0
     - 20,009
     - release.rst
   * - release run, make signoff's build, ECO
     - soe_lane
     - b4db76a
     - GDS, release run (FAIL: goals)
     - +52.1
     - 0
     - +10.6
     - n/a
     - 0
     - 385 added, 450 resized
     - release.rst
   * - release run, make signoff's build, ECO
     - soe_top
     - b4db76a
     - GDS, release run (FAIL: levels, goals)
     - +27.7
     - 0
     - +7.8
     - n/a
     - 0
     - 278 added, 424 resized
     - release.rst
   * - make signoff, clean clone
     - soe_lane
     - 99da686
     - GDS, whole sign-off (OPEN: goals)
     - +62.3
     - 0
     - +17.4
     - n/a
     - 0
     - 85,180
     - make_signoff.rst
   * - make signoff, clean clone
     - soe_top
     - 99da686
     - GDS, whole sign-off (OPEN: levels, goals)
     - +13.1
     - 0
     - +11.9
     - n/a
     - 0
     - 20,009
     - make_signoff.rst
   * - make signoff, clean clone, ECO
     - soe_lane
     - 99da686
     - GDS, whole sign-off (OPEN: goals)
     - +52.1
     - 0
     - +10.6
     - n/a
     - 0
     - 385 added, 450 resized
     - make_signoff.rst
   * - make signoff, clean clone, ECO
     - soe_top
     - 99da686
     - GDS, whole sign-off (OPEN: levels, goals)
     - +27.7
     - 0
     - +7.8
     - n/a
     - 0
     - 278 added, 424 resized
     - make_signoff.rst
   * - top stream input margin, top from the clock tree
     - soe_top
     - 2fe05e4
     - GDS, sign-off's slack check only
     - +44.8
     - 0
     - +11.6
     - n/a
     - 0
     - 20,009
     - top_signoff.rst
   * - make signoff, clean clone
     - soe_lane
     - 9146729
     - GDS, whole sign-off (OPEN: goals)
     - +62.3
     - 0
     - +17.4
     - n/a
     - 0
     - 85,180
     - make_signoff.rst
   * - make signoff, clean clone
     - soe_top
     - 9146729
     - GDS, whole sign-off (OPEN: levels, goals)
     - +44.8
     - 0
     - +11.6
     - n/a
     - 0
     - 20,009
     - make_signoff.rst
   * - make signoff, clean clone, ECO
     - soe_lane
     - 9146729
     - GDS, whole sign-off (OPEN: goals)
     - +52.1
     - 0
     - +10.6
     - n/a
     - 0
     - 385 added, 450 resized
     - make_signoff.rst
   * - make signoff, clean clone, ECO
     - soe_top
     - 9146729
     - GDS, whole sign-off (OPEN: levels, goals)
     - +38.9
     - 0
     - +7.9
     - n/a
     - 0
     - 535 added, 419 resized
     - make_signoff.rst
   * - cut of passed runs as a compare on the write side
     - soe_lane
     - 00a83c6
     - GDS (flow's final report)
     - +37.1
     - 0
     - +19.0
     - n/a
     - 0
     - n/a
     - stream_and_reset_faults.rst
   * - cut as a prefix tree on the write side (not committed)
     - soe_lane
     - n/a
     - global route, failed (GRT-0116)
     - n/a
     - n/a
     - n/a
     - congested, 19% of the die over capacity
     - n/a
     - 86,761
     - stream_and_reset_faults.rst
   * - runs to cut flagged in the forward register, and the other mends
     - soe_lane
     - 8e7bf72
     - GDS (flow's final report)
     - +24.8
     - 0
     - +18.8
     - 13,043 tracks, 1 edge short
     - 0
     - 85,714
     - stream_and_reset_faults.rst
   * - the mends, lane sized for the top's aspect
     - soe_top
     - 8e7bf72
     - GDS (flow's final report)
     - +12.4
     - 0
     - +11.9
     - 731 tracks
     - 0
     - 20,333
     - stream_and_reset_faults.rst
   * - make signoff, clean clone
     - soe_lane
     - 9b14cb2
     - GDS, whole sign-off (OPEN: goals)
     - +25.1
     - 0
     - +18.7
     - n/a
     - 0
     - 85,708
     - make_signoff.rst
   * - make signoff, clean clone
     - soe_top
     - 9b14cb2
     - GDS, whole sign-off (OPEN: levels, goals)
     - +13.2
     - 0
     - +11.8
     - n/a
     - 0
     - 20,327
     - make_signoff.rst
   * - make signoff, clean clone, ECO
     - soe_lane
     - 9b14cb2
     - GDS, whole sign-off (OPEN: goals)
     - +29.3
     - 0
     - +8.7
     - n/a
     - 0
     - 829 added, 847 resized
     - make_signoff.rst
   * - make signoff, clean clone, ECO
     - soe_top
     - 9b14cb2
     - GDS, whole sign-off (OPEN: levels, goals)
     - +18.8
     - 0
     - +6.8
     - n/a
     - 0
     - 554 added, 439 resized
     - make_signoff.rst
