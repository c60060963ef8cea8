DRC draws beyond the sign-off sample
====================================

Sign-off's DRC runs the flow's KLayout deck on a sample of 10 um windows that
favours dense wiring: 42 of the lane's 210 windows and 242 of the top's 1,209
(route 13). ``signoff run --only drc --seed N`` draws other windows. Each
draw below ran with its own ``--out`` folder, and ``scripts/drc_draws.py``
counted how many of a draw's windows no earlier draw of the same layout had
checked. A window is known by the bounding boxes of its layers in the clip
that sign-off writes, which are the same in every draw that checks it.

Route 13 at c20db18
-------------------

The first layouts with spare cells. The lane's sign-off draw and two more
were clean, and the top's draw with seed 2 was not.

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - result
     - windows
     - not in an earlier draw
   * - ``pme_lane``
     - sign-off (no seed), in a sign-off run of the main build
     - pass, 0 markers
     - 42
     - 42
   * - ``pme_lane``
     - seed 2
     - pass, 0 markers
     - 42
     - 20
   * - ``pme_lane``
     - seed 3
     - pass, 0 markers
     - 42
     - 17
   * - ``pme_cluster``
     - seed 2
     - fail, 8 markers of M4.S.2
     - 242
     - not counted, the sign-off draw of this layout was stopped before
       its DRC ended

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 5244 s
         fail rule/M4.S.2: 8 of 'Min. horizontal spacing between M4 : 40nm' at (285.84, 48.39) in pme_cluster,
         (285.81, 48.39) in pme_cluster, (285.81, 41.48) in pme_cluster and 5 more; stock blocks have none
         note: the deck ran on 242 of the die's 1209 windows; --seed draws others

The markers lie in ``u_lane2`` (placed at x = 154.656 um), at lane x =
131.156 and 131.183 um and y = 41.47 to 48.40 um. The first edge is the east
end of the M4 pins ``wd_in[4]`` and its neighbours on the west edge of
``u_bank_b.g_macro[1]``'s SRAM (at x = 131.132, R0), where the lane's wires
end. The second is the M4 enclosure of a ``VIA45`` of the lane's ``VSS`` grid
at x = 131.206, on the SRAM's M4 supply bar, 27 nm away where M4.S.2 asks 40.

The cause is the lane's grid. The core grid's M5 straps run every 5.4 um from
the core's west edge and cross the macros wherever they fall, and the
macros' M4 supply bars start 51 nm inside the pin edge. The lane grew for its
spare cells (core 146.18 to 146.77 um wide), bank B moved east with the core's
east edge, and a ``VSS`` strap (131.172 to 131.292 um) now lies over that
SRAM's first 160 nm, so pdngen dropped vias onto the bars beside the signal
pins. In route 12 the nearest such via was 173 nm from a pin. The lane's
three draws missed the place. The lane's power grid stage now takes out
every via to M4 within 0.1 um of a macro's signal pins (246 in the lane),
and both supply nets stay connected (``flow/lane/pdn.tcl``). The draws are
repeated on the new layout below.

Route 13 with the lane grid of b5a458e
--------------------------------------

With the fix, the lane's DEF differs from that of ``c20db18`` only in the 246
vias taken out, the lane's abstract and timing views are unchanged, and the
top's DEF is the same file, so the instance digests of both levels are those
of ``runs/base_1_2.digest``. The nearest via to M4 left beside a macro pin
has its enclosure 0.105 um from the pin's inner edge.

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - result
     - windows
     - not in an earlier draw
   * - ``pme_lane``
     - sign-off (no seed), ``make signoff`` of ``b5a458e``
     - pass, 0 markers
     - 42
     - 42
   * - ``pme_lane``
     - seed 2
     - pass, 0 markers
     - 42
     - 20
   * - ``pme_lane``
     - seed 3
     - pass, 0 markers
     - 42
     - 17
   * - ``pme_cluster``
     - sign-off (no seed), ``make signoff`` of ``b5a458e``
     - pass, 0 markers
     - 242
     - 242
   * - ``pme_cluster``
     - seed 2
     - pass, 0 markers
     - 242
     - 78

.. code-block:: text

   PASS  drc          3 of 3 items passed, 6018 s
           note: the deck ran on 242 of the die's 1209 windows; --seed draws others
           note: 533040 markers lie in 16 rules that stock blocks break too, and are not judged

The lane's draws took the same windows as on ``c20db18``, so 79 of its 210
windows have now been checked; none of them holds the place of the markers.
The top's seed 2 took the same 242 windows as before, the marked window
among them (centred near x = 283.5, y = 43.9 um), which is now clean; 78 of
them are not in the sign-off draw, so 320 of the top's 1,209 windows have
been checked. The
seed draws ran on the main build, whose DEF and GDS files at ``b5a458e`` are
those of the ``make signoff`` run (same instance digests, and the lane's DEF
differs from ``c20db18``'s only in the 246 vias).

Route 14
--------

The draws below ran on a build of route 14 made from an empty build folder
at commit ``b3f90b3`` (layout inputs of ``362a108``), after ``make
signoff-all`` on the same build, each with its own ``--out`` and ``-j`` 4 to
8. The sign-off draws are those of ``make signoff-all``, and
``scripts/drc_draws.py`` counted them in the order of the table.

The lane's inputs did not change after ``b5a458e``: its RTL, constraints,
synthesis script and layout stages are the same files. Its layout was built
to the routed DEF from the committed files of ``91bbe01`` and of ``b5a458e``,
each in an empty build folder of this machine at four threads, and the two
``build/pme_lane/final.def`` files are the same bytes (SHA-256
``e9a675b91281f83c8f05787d46fa0cfba7b371f01760272236a72693caced189``), with
the lane's instance digest of ``runs/base_1_2.digest``. The lane drawn here
is therefore the lane of release 1.2 and of the draws above; seeds 2 and 3
took the same windows as they did there.

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - result
     - windows
     - not in an earlier draw
   * - ``pme_lane``
     - sign-off (no seed), ``make signoff-all``
     - pass, 0 markers
     - 42
     - 42
   * - ``pme_lane``
     - seed 2
     - pass, 0 markers
     - 42
     - 20
   * - ``pme_lane``
     - seed 3
     - pass, 0 markers
     - 42
     - 17
   * - ``pme_lane``
     - seed 4
     - pass, 0 markers
     - 42
     - 12
   * - ``pme_lane``
     - seed 5
     - pass, 0 markers
     - 42
     - 7
   * - ``pme_lane``
     - seed 6
     - pass, 0 markers
     - 42
     - 5
   * - ``pme_cluster``
     - sign-off (no seed), ``make signoff-all``
     - pass, 0 markers
     - 242
     - 242
   * - ``pme_cluster``
     - seed 2
     - pass, 0 markers
     - 242
     - 80
   * - ``pme_cluster``
     - seed 3
     - pass, 0 markers
     - 242
     - 51
   * - ``pme_cluster``
     - seed 4
     - pass, 0 markers
     - 242
     - 33
   * - ``pme_cluster``
     - seed 5
     - pass, 0 markers
     - 242
     - 45
   * - ``pme_cluster``
     - seed 6
     - pass, 0 markers
     - 242
     - 31
   * - ``pme_cluster``
     - seed 7
     - pass, 0 markers
     - 242
     - 28

.. code-block:: text

   signoff/pme_lane: drc pass, 0 markers, 42 windows, 42 not in an earlier draw
   drc_seed2_lane: drc pass, 0 markers, 42 windows, 20 not in an earlier draw
   drc_seed3_lane: drc pass, 0 markers, 42 windows, 17 not in an earlier draw
   drc_seed4_lane: drc pass, 0 markers, 42 windows, 12 not in an earlier draw
   drc_seed5_lane: drc pass, 0 markers, 42 windows, 7 not in an earlier draw
   drc_seed6_lane: drc pass, 0 markers, 42 windows, 5 not in an earlier draw
   103 windows checked in all
   signoff/pme_cluster: drc pass, 0 markers, 242 windows, 242 not in an earlier draw
   drc_seed2_top: drc pass, 0 markers, 242 windows, 80 not in an earlier draw
   drc_seed3_top: drc pass, 0 markers, 242 windows, 51 not in an earlier draw
   drc_seed4_top: drc pass, 0 markers, 242 windows, 33 not in an earlier draw
   drc_seed5_top: drc pass, 0 markers, 242 windows, 45 not in an earlier draw
   drc_seed6_top: drc pass, 0 markers, 242 windows, 31 not in an earlier draw
   drc_seed7_top: drc pass, 0 markers, 242 windows, 28 not in an earlier draw
   510 windows checked in all

The top's seed 7 draw, as the sign-off command reported it:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1515 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64
           note: the deck ran on 242 of the die's 1209 windows; --seed draws others
           note: 525320 markers lie in 16 rules that stock blocks break too, and are not judged

So 103 of the lane's 210 windows and 510 of the top's 1,209 have been
checked on route 14, all clean. The draws favour dense wiring, so each new
seed adds few windows that no earlier draw took (20, 17, 12, 7 and 5 on the
lane, 80 down to 28 on the top); the other 107 and 699 windows are
unchecked. Version 2's layout of route 14 had only its sign-off draw.

Route 15
--------

Route 15 changes the top's power grid only (``runs/signoff_route_15.rst``);
the lane is route 14's, so the lane's draws above stand for it. On route 14
a draw of the top with seed 8 failed on M4.S.2 at (303.50, 135.27), where a
stack of the grid ended 11 nm from a port pin:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 5645 s
           fail rule/M4.S.2: 2 of 'Min. horizontal spacing between M4 : 40nm' at (303.50, 135.27) in pme_cluster, (303.49, 135.27) in pme_cluster; stock blocks have none

The draws below ran on route 15, the sign-off draws in ``make signoff-all``
and the seeded ones each with its own ``--out``, beside other runs.
``scripts/drc_draws.py`` counted them.

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - result
     - windows
     - not in an earlier draw
   * - ``pme_cluster``
     - sign-off (no seed), ``make signoff-all``
     - pass, 0 markers
     - 242
     - 242
   * - ``pme_cluster``
     - seed 8
     - pass, 0 markers
     - 242
     - 81
   * - ``pme_cluster_v2``
     - sign-off (no seed), ``make signoff-all``
     - pass, 0 markers
     - 242
     - 242
   * - ``pme_cluster_v2``
     - seed 8
     - pass, 0 markers
     - 242
     - 76

.. code-block:: text

   build/signoff/pme_cluster: drc pass, 0 markers, 242 windows, 242 not in an earlier draw
   build/drc_seed8_top: drc pass, 0 markers, 242 windows, 81 not in an earlier draw
   323 windows checked in all
   build/signoff/pme_cluster_v2: drc pass, 0 markers, 242 windows, 242 not in an earlier draw
   build/drc_seed8_v2: drc pass, 0 markers, 242 windows, 76 not in an earlier draw
   318 windows checked in all

The base's seed 8 draw on route 15 took the window that holds the first
place above, and passed, as did version 2's (``-j 8``). So 323 of the top's
1,209 windows and 318 of version 2's have been checked on route 15, all
clean; the others are unchecked. ``make end-gaps`` measures the line-end gaps of M4 to M7 over the
whole of each layout and finds none.
