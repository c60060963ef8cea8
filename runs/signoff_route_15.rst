Route 15: no via stack beside a port pin
========================================

Route 15 is route 14 with one change to the top's power grid (commit
``4ddb546``): after the grid is built, every via stack that has a pad on a
signal port pin's layer within 0.1 um of that pin is taken out whole, with
the pads drawn for its vias. The lane's inputs did not change.

What route 14 broke
-------------------

The last M7 strap of the spine's grid lies at the die's east edge. On route
14 its stacks down to the rails put M4 pads 11 nm short of the M4 pins of
three ports on that edge, where M4.S.2 asks 40 nm, on the base and on
version 2 alike:

.. list-table:: M4 line-end gaps of route 14 at x = 303.499 um
   :header-rows: 1

   * - y (um)
     - gap
     - the two ends overlap by
   * - 135.273
     - 11 nm
     - 18 nm
   * - 244.341
     - 11 nm
     - 6 nm
   * - 244.899
     - 11 nm
     - 6 nm

``make end-gaps`` (``scripts/end_gaps.py``), which measures the line-end gaps
of M4 to M7 over the whole of each layout, named these three on each top of
route 14 and no other. The sign-off draw with seed 8 on route 14's top, whose
windows cover the first place, failed on it:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 5645 s
           fail rule/M4.S.2: 2 of 'Min. horizontal spacing between M4 : 40nm' at (303.50, 135.27) in pme_cluster, (303.49, 135.27) in pme_cluster; stock blocks have none
           note: the deck ran on 242 of the die's 1209 windows; --seed draws others

No sign-off draw of route 14 reported the other two. On a cut of route 14's
GDS around them, the kit's deck run alone marks both.

Build
-----

The layouts were built in a clone of commit ``deb9f9e`` with four threads
a stage. Its build folder held the lane's stages of an earlier build of the
same inputs, whose routed DEF is route 14's (SHA-256
``e9a675b9…caced189``), and the top's and version 2's synthesis, which had
run there on the same inputs; every stage of both tops from the power grid
on ran at ``deb9f9e``. The grid stage took out 4 stacks (28 vias and pads)
on each top, and its connectivity check passed. The build before it, whose
grid script differed in one comment only, gave the same ECO DEF of both
tops, byte for byte.

.. list-table:: Layout figures after the ECO stage (SS)
   :header-rows: 1

   * - figure
     - ``pme_cluster``
     - ``pme_cluster_v2``
   * - setup slack
     - +109.6 ps (route 14: +136.2)
     - +97.8 ps (route 14: +98.3)
   * - hold slack
     - +17.5 ps
     - +9.2 ps
   * - cells placed
     - 76,679
     - 74,606
   * - cell area
     - 11,809.8 um2
     - 11,605.4 um2

Sign-off
--------

``make signoff-all`` ran the sign-off command on the lane, the top and
version 2 one after another at ``-j 8`` with ``--record``, then the own
checks of both tops, in 199 minutes; seeded DRC draws of route 14 and route
15 ran beside it, so the times are longer than an idle machine's.

.. code-block:: text

   SIGNOFF PASS pme_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN pme_cluster (not signed off): 28 passed; open: size; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN pme_cluster_v2 (not signed off): 28 passed; open: size; not applicable: frozen, antenna, rebuilt, faults, record
   17 passed, 0 failed        (own checks of pme_cluster)
   17 passed, 0 failed        (own checks of pme_cluster_v2)

.. list-table:: Sign-off figures (SS, 0.63 V, 100 C unless named)
   :header-rows: 1

   * - figure
     - ``pme_lane``
     - ``pme_cluster``
     - ``pme_cluster_v2``
   * - setup slack
     - +70.9 ps
     - +118.9 ps
     - +99.1 ps
   * - hold slack (worst corner)
     - +11.1 ps (FF)
     - +13.8 ps (FF)
     - +8.8 ps (FF)
   * - power at peak
     - 34.76 mW
     - 191.77 mW with the lanes
     - 191.91 mW with the lanes
   * - IR at peak, limit 0.8% lane and 1.6% top
     - VDD_LANE 0.593%, VSS 0.558%
     - VDD 1.173%, VDD_LANE 0.673%, VSS 1.523%
     - VDD 1.171%, VDD_LANE 0.673%, VSS 1.524%
   * - cells counted by sign-off
     - 23,643 (at most 72,000)
     - 63,245 (at most 48,000): fails
     - 62,964 (at most 48,000): fails
   * - mutants caught
     - 29 of 30, control 19 of 20
     - 27 of 30, control 20 of 20
     - 27 of 30, control 20 of 20
   * - RTL check
     - passes
     - 149 outputs and 16,485 registers proved, scan off
     - 149 outputs and 16,486 registers proved, scan off

The lane's figures and ``runs/signoff.csv`` rows are those of route 14. The
top's worst setup path runs from ``u_flow_table.count_q[22][1]`` into
``u_ingress.header_count_q[2]``; version 2's from ``m_axis_tready`` into the
egress port register. The top's size check is the only open item at either
top, and it stands in ``signoff/pending`` with its cause.

Own checks, equivalence and hand-off
------------------------------------

The own checks now include ``make end-gaps`` and ``make end-gaps-faults``:

.. code-block:: text

   build/pme_lane/final.gds: 0 gaps on M4 M5 M6 in 27 s
   build/pme_cluster/final.gds: 0 gaps on M4 M5 M6 M7 in 180 s
   build/pme_cluster_v2/final.gds: 0 gaps on M4 M5 M6 M7 in 138 s
   5 planted cases, 0 wrong
   ir check: 0 faults   (1.25 x peak: VDD 1.466%, VDD_LANE 1.582%, VSS 2.600%, limit 3.0%)
   scan chains: 20 of 20 traced, 0 faults

The chains keep their lengths: 4,090, 4,091, 4,090 and 4,091 flops on the
top (version 2: 4,090, 4,091, 4,091, 4,091) and 1,473 or 1,474 a lane chain.
The spare check gives the top's farthest cell 15.12 um from its group.
``make top-equivalence`` and ``make top-equivalence-v2`` proved each final
netlist equal to its RTL (``Verdict: EQUIVALENT``); their fault cases were not
run on route 15.

``make handoff`` wrote the views, and ``make view-checks`` passed 4 of 4 on
the base and 4 of 4 on version 2. Every port group of the base's three
Liberty models is pessimistic or at most 0.2 ps optimistic, version 2's at
most 0.7 ps (``m_axis_tready``, hold at SS); the stated ``clk_core``
insertion is within 0.1 ps of sign-off's mean arrival on the base and 0.5 ps
on version 2, that of ``tck`` within 4.0 and 3.2 ps. Each written SDC file is
within 0.7 ps of sign-off on the base and 0.4 ps on version 2. The tables of
``doc/integration.rst`` (Hand-off views) are this build's.

DRC
---

The sign-off draw and a draw with seed 8 of each top ran on route 15 (``runs/drc_draws.rst``, Route 15). Each seed 8 draw took the window that
holds the first of route 14's three places, and passed; no draw
of route 15 took the other two, which ``make end-gaps`` measures with the
rest of the layout.

CI
--

``.ci/run`` with an empty ``HOME`` in a fresh clone of commit ``deb9f9e``
ended with ``18 passed, 0 failed`` (22 minutes, beside other runs).

Not run
-------

No fresh clone ran ``make signoff`` on route 15. The fault cases of ``make
top-equivalence`` and ``make rate-random`` were not run on it; ``make
rate-random`` reads the RTL, which did not change, and fails as recorded in
``runs/line_rate_random.rst``. The sign-off command's ``--release`` runs were
not made, since neither top is signed off.
