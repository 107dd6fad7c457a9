Lane sign-off, first whole run
==============================

The lane was built from RTL to GDS at commit f096def (``make lane``, about
three minutes) and judged by a whole ``signoff run signoff/soe_lane.toml``
(52 minutes with four jobs). Every check passed but ``record``, which had no
row in ``runs/signoff.csv`` yet; the row was then written with ``--record``
for the area and size figures. The run is therefore SIGNOFF FAIL, not PASS.

Excerpt of the verdicts::

   PASS  size         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  crossings    2 of 2 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  rtl          7 of 7 items passed
   PASS  macros       7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  coverage     3 of 3 items passed
   PASS  power        3 of 3 items passed
   PASS  bench        12 of 12 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       10 of 10 items passed
   PASS  sdc          22 of 22 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   ERROR record       runs/signoff.csv has no row for soe_lane
   SIGNOFF FAIL soe_lane (not signed off): 27 passed; failed: record

.. list-table:: Figures of the run
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, slow
     - +50.1 ps
   * - hold slack, func, fast
     - +13.7 ps
   * - clock latency and skew
     - 285 ps, 26 ps
   * - clock slew at registers (typical)
     - 36 ps
   * - cells synthesized, placed
     - 70,857, 93,590
   * - utilization (cells, taps and macros over the core)
     - 63.9%
   * - router violations, DRC markers beyond the stock set
     - 0, 0
   * - power on the workload
     - 50.0 mW, of which 33.1 mW is the power report's macro power
   * - static IR drop
     - 0.25% (1.7 mV), limit 1%
   * - coverage, lines and branches
     - 99.9%, 99.3%
   * - mutants caught, all and control
     - 86.7%, 85.0%

The power report's macro power adds the 3 mW that the limits assign to each
SRAM (18.0 mW for six) to the SRAMs' own power from their Liberty view. The
instance table of the ECO revision's run on 3e9fc04 shows the split, 15.1
mW from the views (2.46 to 2.54 mW an SRAM) and 18.0 mW assigned, for 33.1
mW. Earlier versions of this record read the 33.1 mW as six SRAMs at 3 mW
each, which is wrong. The power and IR drop rest on the SRAMs' assumed 3 mW
and their typical-only timing view, so they are estimates. The project's own utilization figure
(cells over the core less the macros and their halos) was 54.7% at
placement; sign-off's 63.9% counts taps and macros and the cells after
repair. Global routing left 3,163 tracks over the adjusted capacity on 3,013
gcell edges and none short of tracks, and detailed routing ended with no
violation.

Whole runs at f17fd10 and 115481c
---------------------------------

With the record row written, a whole run on the lane of f17fd10 (six jobs,
38 minutes, ``--record``) ended in SIGNOFF PASS with 27 checks passed and
the same figures as above.

The top's whole run then found M4 spacing markers in every lane, at one SRAM
pin edge that the lane's sampled DRC had not drawn (see the top's sign-off
record). The lane's grid was changed to take out the 34 supply vias that
caused them (commit 115481c), and the rebuilt lane was judged by a second
whole run (six jobs, 56 minutes, ``--record``)::

   PASS  drc          3 of 3 items passed
   PASS  slack        45 of 45 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS soe_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - f17fd10
     - 115481c
   * - setup slack, worst corner
     - +50.1 ps
     - +65.2 ps
   * - hold slack, worst corner
     - +13.7 ps
     - +17.7 ps
   * - power on the workload
     - 49.8 mW
     - 49.7 mW
   * - static IR drop
     - 0.25%
     - 0.24% (1.7 mV)
   * - wire length
     - 975,736 um
     - 991,995 um
   * - clock latency, skew
     - 285 ps, 26 ps
     - 265 ps, 21 ps
   * - mutants caught, all and control
     - 86.7%, 85.0%
     - 86.7%, 85.0%

The mutation check passes its bars, but seven mutants survived: four of the
30 drawn over all modules and three of the 20 in control logic, in the type
conversion, the array merge's gallop, a bitmap expander and a word source.
``runs/mutant_survivors.rst`` follows each of them up: one is now caught by a
new edge case, five are shown by reasoning and runs to change no output or
only timing that the specification leaves free, and one is open. The bench's runs take 79 s of RTL simulation together,
over the 40 s that sign-off asks of a bench; the check does not fail on it.

Because the DRC check reads only a sample of windows, the lane of 115481c
was checked once more on another draw (``--only drc --seed 2``): 72 other
windows, no marker beyond the stock set. At least 213 of the 357 windows
have not been drawn by either run.
