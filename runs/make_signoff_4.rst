make signoff of a5be33c: the lane, the base top and version 2
=============================================================

One ``make signoff`` in a fresh clone of commit ``a5be33c`` with an empty build folder,
on this machine, with the three sign-off configurations for the first time. It rebuilt
the lane and the base top to GDS, checked the base against ``runs/base_1_2.digest``,
built version 2 on it, ran the sign-off command with ``--record`` on all three, and
then the project's own checks of both tops. It took about three hours and 20 minutes,
with other runs beside it on the machine.

.. code-block:: text

   SIGNOFF PASS pme_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pme_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS pme_cluster_v2: 30 passed; not applicable: antenna, rebuilt, faults, record
   15 passed, 0 failed
   20 passed, 0 failed

The lane's and the base top's recorded figures are the same as at release 1.2
(``runs/signoff.csv`` unchanged for them), so the base rebuilt unchanged. Version 2's
row of ``runs/signoff.csv`` is new, written by this run.

.. list-table::
   :header-rows: 1

   * - figure
     - ``pme_cluster``
     - ``pme_cluster_v2``
   * - setup slack, SS (ps)
     - +84.5
     - +78.0
   * - hold slack, FF (ps)
     - +9.6
     - +9.6
   * - power on the workload, lanes included (mW)
     - 207.14
     - 207.14
   * - IR drop ``VDD``, ``VDD_LANE``, ``VSS`` at peak
     - 0.984%, 0.582%, 1.265%
     - 0.984%, 0.582%, 1.265%
   * - cells added, removed, resized, moved; nets rerouted
     -
     - 0, 0, 0, 0; 18
   * - mutants, control
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20
   * - DRC markers judged
     - 0
     - 0
   * - wire length (um), vias
     - 790,818, 931,738
     - 791,024, 931,860

With the lane's own run in this build, version 2's levels check passes and its power
and IR count the lanes, which the run on the earlier build had left out
(``runs/v2_eco.rst``).

The own checks of the base top passed 15 of 15, and version 2's (``make
own-checks-v2``) 20 of 20: flat timing and its correlation, clamps, UPF, IR split,
bumps, targets, the spare check with the used cells and its three fault runs, the
four-state reset, the power cycle, the scan shift, the scan loss and its fault run, the
version field and its fault run, the directed case on both netlists, the splice's fault
run and the DRC windows with their fault run. make ended with exit 0.

Release 1.3 is not made from this run. The commits after ``a5be33c`` change the IR
check (it now fails a rail with no drop), the hand-off and view-check recipes of
version 2 (the hand-off folder, and the abstract compared by content), documents and
records; ``make handoff``, ``make view-checks`` and the ``--release`` runs have not been
run on this build.
