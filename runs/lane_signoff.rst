Lane sign-off, first whole run
==============================

The whole sign-off of ``pme_lane`` ran on the routed lane (``make route gds
abstract``) at commit ``d52af3e`` with ``NUM_CONTEXTS`` 6, and wrote
``runs/signoff.csv`` with ``--record``. Its verdict is SIGNOFF PASS, with 27
checks passed and none failed.

An earlier whole run on the same layout failed only the record check, because
``runs/signoff.csv`` had no row for the lane yet. The bench in this run already
measured its throughput figures over the steady state (1/8 to 3/4 of each
phase's scanned bytes).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells
     - 23,648
   * - die, core
     - 19,825 um2, 19,221 um2 (146.18 x 131.49 um core)
   * - cell area
     - 4,253 um2
   * - setup slack, worst mode and corner
     - +84.5 ps
   * - hold slack, worst mode and corner
     - +10.2 ps
   * - power on the workload
     - 36.8 mW
   * - lane bytes a cycle (lane_workload)
     - 3.87

Lines from the report::

  PASS  slack        36 of 36 items passed, 191 s
          note: paths that touch fakeram7_128x64, fakeram_256x128 are estimates: the timing views are typical only
  PASS  drc          3 of 3 items passed, 592 s
          note: 18557 markers lie in 10 rules that stock blocks break too, and are not judged
  PASS  lvs          7 of 7 items passed, 287 s
          note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
  PASS  ir           2 of 2 items passed, 722 s
          note: static, with ideal supplies: VDD_LANE over its 48 pin shapes on M6; VSS over its 48 pin shapes on M6
  SIGNOFF PASS pme_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Not judged by this run: flat timing with the top (the project's flat-timing
check), the macros' timing (typical views only, derated by 10%), and the DRC
deck on the 168 windows that the run did not draw.

Second whole run
----------------

The lane was rebuilt from a clean build folder at commit ``52bcf2a`` and the whole run
repeated with ``--record``. The layout matched the first one (setup +84.5 ps, hold
+10.2 ps, 4,253 um2 of cells), every figure written to ``runs/signoff.csv`` equalled the
earlier row, and the verdict was the same::

  PASS  mutants      2 of 2 items passed, 2101 s
  PASS  drc          3 of 3 items passed, 1945 s
          note: the deck ran on 42 of the die's 210 windows; --seed draws others
  SIGNOFF PASS pme_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
