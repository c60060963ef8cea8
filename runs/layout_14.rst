Route 14: both versions of the top laid out with the port mends
===============================================================

The three mends at the ports (an uninspected packet's scan state, the order of its
PKT_END against later records, and ``m_axis_tvalid`` in reset) change the top's RTL
only, so the lane was rebuilt unchanged and both versions of the top were laid out
anew by the top's stages, at four threads each and side by side, in the development
build of this machine. The inputs of every layout stage are those of commit
``f20be4b``.

Synthesis counts 63,306 cells in the base top and 63,024 in version 2, against
61,368 for release 1.2's RTL. The mends add a few gates. The rest is the mapper's own
spread: the ``m_axis_tvalid`` gate alone moved 1,341 cells between AO32/INV and
OAI22 forms in a trial synthesis. The floorplan is unchanged (die 303.59 x 380.16 um,
spine 111.78 um).

.. list-table:: Stage figures (layout's own extraction, ps)
   :header-rows: 1

   * - stage
     - base setup
     - base hold
     - version 2 setup
     - version 2 hold
   * - clock tree
     - +79.6
     - +10.1
     - +9.8
     - +10.1
   * - global route
     - +99.1
     - +15.7
     - +87.9
     - +18.3
   * - ECO (final)
     - +136.2
     - +15.6
     - +98.3
     - +17.0

Each route ended with the ECO stage's 18 markers at the ``scan_out`` pins on the east
edge, as before.

Sign-off runs on this build:

.. code-block:: text

   SIGNOFF PASS pme_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   (pme_cluster, --only slack,electrical,power,ir)
   PASS  electrical   19 of 19 items passed
   PASS  slack        72 of 72 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           3 of 3 items passed
   figures: power_mw=191.94 period_ns=1.111 setup_slack_ns=0.14273 hold_slack_ns=0.015774
   (pme_cluster, --only size)
   FAIL  size         fail cells: 63245 cells (at most 48000), buffers and ties aside; 32000 planned
   (pme_cluster_v2, --only size)
   FAIL  size         fail cells: 62964 cells (at most 48000), buffers and ties aside; 32000 planned

IR at SS, 0.63 V, at peak: lane ``VDD_LANE`` 0.593% and ``VSS`` 0.558% (limit 0.8%);
top ``VDD`` 1.174%, ``VDD_LANE`` 0.673% and ``VSS`` 1.524% (limit 1.6%), the worst
``VSS`` point at report buffer SRAM ``u_report_merge.g_bank[0]``. The lane's power is
34.76 mW at SS and the top's 191.94 mW with the lanes.

Not run on these layouts: the top's and version 2's whole sign-off runs, the project's
own checks of either top, the hand-off views and their checks. A whole run of the top
was started and stopped before its end, so ``runs/signoff.csv`` holds the lane's
figures of this build and the tops' of release 1.2 and of ``a5be33c``.

The whole runs of all three, the own checks and the hand-off views were made
on a later build of the same inputs (``runs/signoff_route_14.rst``).
