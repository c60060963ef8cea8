Route 14 signed off at every level
==================================

The build folder was empty at the start, so every stage ran again from the
committed files: synthesis and layout of the lane, of the top and of version 2
(inputs of commit ``362a108``, four threads a stage), then the sign-off command
on the lane, the top and version 2 one after another at ``-j 8`` with
``--record``, the project's own checks of both tops, ``make handoff`` and
``make view-checks``. Each layout gave the figures of route 14
(``runs/layout_14.rst``) to the last digit: lane setup +61.3 ps at the route,
top +136.2 ps and version 2 +98.3 ps after the ECO stage.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS pme_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN pme_cluster (not signed off): 28 passed; open: size; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN pme_cluster_v2 (not signed off): 28 passed; open: size; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Sign-off figures (SS, 0.63 V, 100 C unless named)
   :header-rows: 1

   * - figure
     - ``pme_lane``
     - ``pme_cluster``
     - ``pme_cluster_v2``
   * - setup slack
     - +70.9 ps
     - +142.7 ps
     - +100.3 ps
   * - hold slack (worst corner)
     - +11.1 ps (FF)
     - +15.8 ps (FF)
     - +13.7 ps (FF)
   * - power at peak
     - 34.76 mW
     - 191.94 mW with the lanes
     - 192.05 mW with the lanes
   * - IR at peak, limit 0.8% lane and 1.6% top
     - VDD_LANE 0.593%, VSS 0.558%
     - VDD 1.174%, VDD_LANE 0.673%, VSS 1.524%
     - VDD 1.173%, VDD_LANE 0.673%, VSS 1.525%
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

The top's size check is the only open item at either top, and it stands in
``signoff/pending`` with its cause. The lane took 9 minutes, the top 50 and
version 2 52.

Own checks and hand-off
-----------------------

``make own-checks`` passed 15 of 15 on the base top. The first run stopped
in ``flat-timing`` at the slow corner of the func and lanes_off modes, and so
in ``flat-correlation``:

.. code-block:: text

   Error: flat_timing.tcl, 169 path objects do not have a pin property. They have: pin arrival required slack.

The router's timer gave the points of only the first 1,023 paths that the
session had found, and the search for the top's own worst paths walked every
endpoint's worst path from the worst, where the lanes' paths come first; the
1,024th had no points. The script now reads the ten paths through the lanes'
pins first and finds the top's own paths between the top's inputs and
registers and its outputs and registers, after proving that no path between
those ends passes a lane. Flat timing then passed in every mode and corner,
and the correlation with sign-off was at most 0.2 ps between the top's
registers.

The fault case of ``make top-equivalence`` also stopped, since the routed
netlist holds a tie cell named after ``u_tap.dr_shift_q[0]`` with a number
appended. The fault script now takes only the instance with a D pin. ``make
top-equivalence`` proved the final netlist equal to the RTL in 17 s, and the
fault case found the swapped pins unequal in 162 s. The deeper fault case, two inputs swapped
in front of ``u_report_merge.top_entry_q[0]``, ended as before with no answer
(``Verdict: INCONCLUSIVE (exit 2): budget-exhausted`` after 1,132 s), so it
fails and stays a listed miss.

.. code-block:: text

   ir check: 0 faults   (1.25 x peak: VDD 1.468%, VDD_LANE 1.582%, VSS 2.602%, limit 3.0%)
   scan chains: 20 of 20 traced, 0 faults
   POWER 1 windows with the lanes off, 5883 cycles, 776 beats in, 512 beats out, 0 cycles with an unknown output
   flat-correlation: 0 faults
   15 passed, 0 failed

On the base's hand-off views the four view checks passed: the LEF read back
with 0 faults (and failed with a pin moved), every port group of the three
Liberty models at most 0.1 ps optimistic, and each written SDC within 0.6 ps
of sign-off.

``make own-checks-v2`` passed 15 of 15 on version 2, its directed case among
them (version 2's netlist passes, the base's fails at ``STATUS_READ 8803 taken
at cycle 3416 returned bit 8 0 at cycle 3428, expected 1``). Version 2's new
flop is on a scan chain (chains of 4,090 and 4,091 flops), and the flat
timing correlation with its sign-off was exact to 0.1 ps. ``make
top-equivalence-v2`` proved version 2's final netlist equal to its RTL in
18 s; the same netlist against the base's RTL was found unequal in 424 s.

The first ``make view-checks`` failed version 2's SDC check:

.. code-block:: text

   FAULT pme_cluster_func.sdc at FF: setup slack 291.0 ps, sign-off 296.2 ps
   FAULT pme_cluster_lanes_off.sdc at FF: setup slack 291.0 ps, sign-off 296.2 ps

Each mode's file had been written in a session of the slow corner alone, so
its port budgets counted from the register nearest the mean clock arrival at
SS, while sign-off picks each corner's own register. The mode sessions now
hold SS, TT and FF with each corner's parasitics, so the register nearest the
mean at all three is picked, and the driving cell is written without the slow
library's name. The timing views are still written one corner a session.

.. list-table:: Written SDC against sign-off, worst setup slack at FF (ps)
   :header-rows: 1

   * - file
     - from SS alone
     - from SS, TT and FF
     - sign-off
   * - base ``pme_cluster_func.sdc``
     - 320.3
     - 320.0
     - 319.7
   * - version 2 ``pme_cluster_func.sdc``
     - 291.0
     - 296.2
     - 296.2
   * - ``pme_lane_func.sdc``
     - 363.8
     - 364.4
     - 364.2

``make view-checks`` then passed 4 of 4 on each version. The Liberty models
were at most 0.1 ps optimistic on the base and 0.4 ps on version 2 in any
port group.

Line rate
---------

``make rate-random`` fails on this RTL, as recorded in
``runs/line_rate_random.rst``: five of the eight paced seeds with a retry on
every step take less than 6.94 bytes a cycle.

Fresh clone
-----------

``make signoff`` in a fresh clone of commit ``7c57136``, with an empty build
folder and an empty environment but for the tool paths, took 114 minutes:

.. code-block:: text

   SIGNOFF PASS pme_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN pme_cluster (not signed off): 28 passed; open: size; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN pme_cluster_v2 (not signed off): 28 passed; open: size; not applicable: frozen, antenna, rebuilt, faults, record
   15 passed, 0 failed
   15 passed, 0 failed

Its ``runs/signoff.csv`` equals the one of the development build in every
figure (top setup +142.7 ps and hold +15.8 ps, version 2 +100.3 and +13.7 ps).
``make handoff`` and ``make view-checks`` were not run on that build.

Not run
-------

No seeded DRC draw ran on these layouts, so DRC rests on sign-off's sample of
242 of the top's 1,209 windows and 42 of the lane's 210. The sign-off
command's ``--release`` runs were not made, since neither top is signed off.

Hand-off views and DRC draws of a rebuild
-----------------------------------------

The machine's build folder was lost, so route 14 was built again from an
empty folder at commit ``b3f90b3`` (the layout inputs of ``362a108``, four
threads a stage), and ``make signoff-all`` ran on it at ``-j 8`` with
``--record``, followed by ``make handoff``, ``make view-checks`` and seeded
DRC draws (``runs/drc_draws.rst``, Route 14). The verdicts and figures were
those of the first build: ``--record`` left ``runs/signoff.csv`` unchanged.

.. code-block:: text

   SIGNOFF PASS pme_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN pme_cluster (not signed off): 28 passed; open: size; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN pme_cluster_v2 (not signed off): 28 passed; open: size; not applicable: frozen, antenna, rebuilt, faults, record
   15 passed, 0 failed        (own checks of pme_cluster)
   15 passed, 0 failed        (own checks of pme_cluster_v2)
   lef: 0 faults              (make view-checks, base)
   liberty: 0 faults
   sdc: 0 faults
   4 passed, 0 failed         (view checks of version 2)
   5 passed, 0 failed         (view checks of the base, version 2's as the fifth)

The Liberty, clock insertion and SDC tables of ``doc/integration.rst``
(Hand-off views) are this build's, as are its chains, spare grids and bump
sites. Every port group of the three base models is pessimistic or at most
0.1 ps optimistic (``s_axis_*`` inputs, setup at TT), and version 2's at
most 0.4 ps (``m_axis_tready``, hold at SS). The stated ``clk_core``
insertion is within 0.1 ps of sign-off's mean arrival on the base and within
3.9 ps on version 2; that of ``tck`` within 4.1 ps on both.

``make signoff-all`` and ``make handoff`` each ran the lane's route stage
again without a change to its inputs, ``make signoff-all`` twice at once:
the two makes that ``make layouts`` runs side by side wrote the lane's stage
sums through the same temporary file. The lane's sign-off ran on the
database left by the two routes at once and gave the recorded figures; its
bytes were not compared. The DEF left by ``make handoff``'s rerun is the
same bytes as the first build's, and the views were written from it.
Commit ``18320c5`` gives each shell its own temporary file.

``make signoff`` in a fresh clone of ``bb910b3``
------------------------------------------------

A fresh clone of commit ``bb910b3`` (the stage sums of ``18320c5``) ran
``make signoff`` from an empty build folder with an empty environment but
the flow's paths, in 81 minutes. The lane's route stage ran once, and the
verdicts and ``runs/signoff.csv`` were those of the development build:

.. code-block:: text

   SIGNOFF PASS pme_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN pme_cluster (not signed off): 28 passed; open: size; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN pme_cluster_v2 (not signed off): 28 passed; open: size; not applicable: frozen, antenna, rebuilt, faults, record
   15 passed, 0 failed        (own checks of pme_cluster)
   15 passed, 0 failed        (own checks of pme_cluster_v2)

``make handoff``, ``make view-checks`` and DRC draws were not run on that build.
